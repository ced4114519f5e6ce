# units: ps and fF, as the cell libraries

# clk
# 1000 ps for the 1.0 GHz grade; the 1.125 GHz grade's build and sign-off set CLK_PERIOD_PS to 888
set clk_period 1000
if {[info exists ::env(CLK_PERIOD_PS)]} {
    set clk_period $::env(CLK_PERIOD_PS)
}
create_clock -name clk -period $clk_period [get_ports clk]

# ctl_clk is clk divided by two outside the block, so its rising edges meet clk's and
# paths between the two domains are timed as ordinary synchronous paths
create_generated_clock -name ctl_clk -source [get_ports clk] -divide_by 2 [get_ports ctl_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode holds the scan multiplexers and clock-gate test enables at their functional value
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only, so they carry twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ctl_clk_outside [at_mean_arrival ctl_clk]

# sampler
set sampler_inputs [get_ports -filter "direction == input" samp_*]
set sampler_outputs [get_ports -filter "direction == output" samp_*]
set_input_delay {*}$clk_outside -max 550 $sampler_inputs
set_input_delay {*}$clk_outside -min 0 $sampler_inputs
set_output_delay {*}$clk_outside -max 550 $sampler_outputs
set_output_delay {*}$clk_outside -min 0 $sampler_outputs

# L2 read and write
set l2_inputs [get_ports -filter "direction == input" l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$clk_outside -max 400 $l2_inputs
set_input_delay {*}$clk_outside -min 0 $l2_inputs
set_output_delay {*}$clk_outside -max 400 $l2_outputs
set_output_delay {*}$clk_outside -min 0 $l2_outputs

# epoch notifications
set epoch_inputs [get_ports epoch_*]
set_input_delay {*}$clk_outside -max 500 $epoch_inputs
set_input_delay {*}$clk_outside -min 0 $epoch_inputs

# AXI4-Lite on ctl_clk
set axil_inputs [get_ports -filter "direction == input" axil_*]
set axil_outputs [get_ports -filter "direction == output" axil_*]
set_input_delay {*}$ctl_clk_outside -max 900 $axil_inputs
set_input_delay {*}$ctl_clk_outside -min 0 $axil_inputs
set_output_delay {*}$ctl_clk_outside -max 900 $axil_outputs
set_output_delay {*}$ctl_clk_outside -min 0 $axil_outputs

# resets and scan: half their clock's period
set clk_half [expr {$clk_period / 2}]
set ctl_clk_half $clk_period
set_input_delay {*}$clk_outside -max $clk_half [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]

# rst_n reaches the AXI4-Lite readies through a gate alone. The chip changes rst_n only just after a rising
# edge of ctl_clk, so the path starts one clk period before the clk edge that the timer would launch it from.
# The testbench asserts that rule on the stimulus of the test that drives rst_n under the readies.
set axil_readies [get_ports {axil_awready axil_wready axil_arready}]
set_multicycle_path -setup -start 2 -from [get_ports rst_n] -to $axil_readies
# the hold check stays at the ctl_clk edge that launches rst_n
set_multicycle_path -hold -start 1 -from [get_ports rst_n] -to $axil_readies
set_input_delay {*}$ctl_clk_outside -max $ctl_clk_half [get_ports ctl_rst_n]
set_input_delay {*}$ctl_clk_outside -min 0 [get_ports ctl_rst_n]
set_input_delay {*}$clk_outside -max $clk_half [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$clk_outside -max $clk_half [get_ports scan_out[*]]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out[*]]
