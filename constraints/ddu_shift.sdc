# units: ps and fF, as the cell libraries

# scan clock on both clock ports
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ctl_clk -period 10000 [get_ports ctl_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode holds the scan multiplexers on the chain and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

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

# every port 2 ns, the AXI4-Lite ports and ctl_rst_n on ctl_clk
set ctl_inputs [get_ports -filter "direction == input" {axil_* ctl_rst_n}]
set ctl_outputs [get_ports -filter "direction == output" axil_*]
set clk_inputs [get_ports -filter "direction == input" {samp_* l2_* epoch_* rst_n scan_en scan_in*}]
set clk_outputs [get_ports -filter "direction == output" {samp_* l2_* scan_out*}]
set_input_delay {*}$clk_outside -max 2000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 2000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs
set_input_delay {*}$ctl_clk_outside -max 2000 $ctl_inputs
set_input_delay {*}$ctl_clk_outside -min 0 $ctl_inputs
set_output_delay {*}$ctl_clk_outside -max 2000 $ctl_outputs
set_output_delay {*}$ctl_clk_outside -min 0 $ctl_outputs
