# Static IR estimate at placement
source flow/scripts/load.tcl
set_thread_count $::env(THREADS)
suppress_message STA 1212
foreach lib $::env(TT_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_BUILD)/5_place.odb
source $::env(RC_TCL)
read_constraints 1
estimate_parasitics -placement
set report $::env(FLOW_BUILD)/reports/ir_estimate.txt

# Cell power at TT from the default activity, since no workload has run on this netlist yet.
# The SRAMs take the specification's figures in place of their views' placeholder power.
set block [ord::get_db_block]
foreach {master milliwatts} {fakeram7_64x256 4.0 fakeram7_128x64 1.5 fakeram_256x64 2.0 fakeram7_256x256 3.0} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts / 1000.0}]
    }
  }
}

# feed only at the block pins, the M7 strap ends on the north and south edges
set_pdnsim_net_voltage -net VDD -voltage 0.70
set_pdnsim_net_voltage -net VSS -voltage 0.0
tee -file $report {report_power}
tee -file $report -append {analyze_power_grid -net VDD}
tee -file $report -append {analyze_power_grid -net VSS}
