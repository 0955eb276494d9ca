# Functional mode constraints (ps, fF)

# Hold scan_en unless the flow clears this, so that the flow repairs shift paths too
if {![info exists ::sdc_hold_scan_en]} {
  set ::sdc_hold_scan_en 1
}

# Create the core clock
create_clock -name clk -period 1000 -waveform {0 500} [get_ports clk]

# Create the register clock, rising on every second clk edge and timed with clk
create_clock -name aclk -period 2000 -waveform {0 1000} [get_ports aclk]

# Set uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10% because they have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Hold scan_en low so that only functional paths are timed in this mode
if {$::sdc_hold_scan_en} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drive inputs. The timing model leaves the driver out, since its delay would count into every arc.
if {![info exists ::sdc_port_drivers] || $::sdc_port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Load outputs to the abutting intra predictor
set_load 5 [all_outputs]

# Load outputs across the channel to the entropy coder and on the register bus
set_load 10 [get_ports {lvl_* s_axi_*} -filter "direction == output"]

# Find the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# Time intra predictor ports on clk
set predictor_in [get_ports {cmd_* res_* prd_* rec_*} -filter "direction == input"]
set predictor_out [get_ports {cmd_* res_* prd_* rec_*} -filter "direction == output"]
set_input_delay {*}$clk_outside -max 400 $predictor_in
set_input_delay {*}$clk_outside -min 0 $predictor_in
set_output_delay {*}$clk_outside -max 400 $predictor_out
set_output_delay {*}$clk_outside -min 0 $predictor_out

# Time entropy coder ports on clk
set coder_in [get_ports {lvl_*} -filter "direction == input"]
set coder_out [get_ports {lvl_*} -filter "direction == output"]
set_input_delay {*}$clk_outside -max 500 $coder_in
set_input_delay {*}$clk_outside -min 0 $coder_in
set_output_delay {*}$clk_outside -max 500 $coder_out
set_output_delay {*}$clk_outside -min 0 $coder_out

# Time core reset and scan ports on clk
set control_in [get_ports {rst_n scan_en scan_in*}]
set control_out [get_ports {scan_out*}]
set_input_delay {*}$clk_outside -max 500 $control_in
set_input_delay {*}$clk_outside -min 0 $control_in
set_output_delay {*}$clk_outside -max 500 $control_out
set_output_delay {*}$clk_outside -min 0 $control_out

# Time AXI4-Lite ports and their reset on aclk
set register_in [get_ports {s_axi_* aresetn} -filter "direction == input"]
set register_out [get_ports {s_axi_*} -filter "direction == output"]
set_input_delay {*}$aclk_outside -max 1000 $register_in
set_input_delay {*}$aclk_outside -min 0 $register_in
set_output_delay {*}$aclk_outside -max 1000 $register_out
set_output_delay {*}$aclk_outside -min 0 $register_out
