source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_corner_libraries {SS FF}
read_db [file join $build cts.odb]
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
source [file join $tech fastroute.tcl]
set block [ord::get_db_block]
set rules [file join $tech rcx_patterns_7m.rules]
set_extraction_rules_file $rules

# global route
# overflow stops the stage here, after the congestion table; the report lists the crowded gcells
# worst first, and the DEF shows the placement they lie in
set congestion [file join $build route_congestion.rpt]
file delete $congestion
if {[catch {global_route -congestion_report_file $congestion -verbose} message]} {
    write_def [file join $build route_congested.def]
    puts "route: global routing left overflow, see $congestion"
    error $message
}
estimate_parasitics -global_routing
report_stage route-global

# repair on global routes
# routed clock wires are faster than the estimate, the longer clk tree more so than ctl_clk's
global_route -start_incremental
if {[info exists ::env(FLOW_CTL_CLK_TRIM_PS)] && $::env(FLOW_CTL_CLK_TRIM_PS) ne ""} {
    balance_clocks -global_routing SS
} else {
    balance_clocks -global_routing
}

# scan_en slew in shift mode
report_scan_en_slew route-global

repair_timing -setup_margin 15 -hold_margin 15
buffer_bare_inputs
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage route-repaired

# antennas
check_antennas
repair_antennas -jumper_only

# detailed route
set violations [file join $build route_drc.rpt]
detailed_route -output_drc $violations -verbose 1
puts "route: [detailed_route_num_drvs] violations after detailed routing"

# repair on extracted wires
# logic is not rebuilt here, so no port loses its buffer once the wires stand
repair_on_extracted_wires $rules $violations

# filler
# plain fillers only, since decap cells laid after routing can come too close to the M1 wires.
# each threshold voltage needs its own, to continue the implant layers of its neighbours.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_supplies

# checks
check_antennas
drt::check_drc -output_file [file join $build route_check_drc.rpt]
set faults [count_wiring_faults]
puts "route: $faults wiring faults"

# saved before extraction, which drops the router's patches
save route
if {[detailed_route_num_drvs] || $faults} {
    error "route: [detailed_route_num_drvs] router violations and $faults wiring faults are left"
}

extract_parasitics -for_timing -ext_model_file $rules
report_stage route
report_scan_en_slew route
