# Scan shift constraints (ps, fF)

# Create the core clock at the shift rate
create_clock -name clk -period 5000 -waveform {0 2500} [get_ports clk]

# Create the register clock in phase with clk
create_clock -name aclk -period 5000 -waveform {0 2500} [get_ports aclk]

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

# Drive inputs and load outputs. The timing model leaves the driver out, since its delay would count into every arc.
if {![info exists ::sdc_port_drivers] || $::sdc_port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Find the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# Time the scan, reset and core ports on clk
set core_in [get_ports {rst_n scan_in* cmd_* res_* prd_* rec_* lvl_*} -filter "direction == input"]
set core_out [get_ports {scan_out* cmd_* res_* prd_* rec_* lvl_*} -filter "direction == output"]
set_input_delay {*}$clk_outside -max 2000 $core_in
set_input_delay {*}$clk_outside -min 0 $core_in
set_output_delay {*}$clk_outside -max 2000 $core_out
set_output_delay {*}$clk_outside -min 0 $core_out

# Time the AXI4-Lite ports and their reset on aclk
set register_in [get_ports {s_axi_* aresetn} -filter "direction == input"]
set register_out [get_ports {s_axi_*} -filter "direction == output"]
set_input_delay {*}$aclk_outside -max 2000 $register_in
set_input_delay {*}$aclk_outside -min 0 $register_in
set_output_delay {*}$aclk_outside -max 2000 $register_out
set_output_delay {*}$aclk_outside -min 0 $register_out

# Time scan_en on clk, where it changes. It is not held at 1, so every SE pin and clock gate
# is checked against it, and the flops are timed on both D and SI. Its budget is that of the
# other ports in this mode, with a minimum of 0 at the mean clock arrival. The SE pins that the
# scan_en tree reaches first see it about 30 ps after the pin at FF, ahead of their clock, so the
# flow puts delay cells at the scan_en pin to meet that minimum.
set_input_delay {*}$clk_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
