# Views and database set-up

proc load_design {stage {liberty 1}} {
  set_thread_count $::env(THREADS)
  if {$liberty} {
    # Drop the kit's known warning about timing groups on output pins.
    suppress_message STA 1212
    foreach lib $::env(SS_LIBS) {
      read_liberty $lib
    }
  }
  read_db $::env(FLOW_BUILD)/$stage.odb
  if {$liberty} {
    set_dont_use $::env(DONT_USE)
    source $::env(RC_TCL)
  }
}

# Load a stage with the slow and fast views, for repair at both corners together.
proc load_corners {stage} {
  set_thread_count $::env(THREADS)
  suppress_message STA 1212
  define_corners ss ff
  foreach lib $::env(SS_LIBS) {
    read_liberty -corner ss $lib
  }
  foreach lib $::env(FF_LIBS) {
    read_liberty -corner ff $lib
  }
  read_db $::env(FLOW_BUILD)/$stage.odb
  set_dont_use $::env(DONT_USE)
  source $::env(RC_TCL)
}

# Read the functional constraints. Once the tree is built, the SDC propagates the clocks and
# counts the port budgets from the mean clock arrival at the registers.
proc read_constraints {hold_scan_en {tree_built 0}} {
  if {![file exists $::env(FUNC_SDC)]} {
    error "constraints $::env(FUNC_SDC) not found"
  }
  set ::clock_tree_built $tree_built
  set ::sdc_hold_scan_en $hold_scan_en
  read_sdc $::env(FUNC_SDC)
}

proc progress {message} {
  puts "[clock format [clock seconds] -format %H:%M:%S] $message"
}
