source [file join [file dirname [info script]] setup.tcl]

# the patched layout with its new branches: placement, wiring and rules checked, then saved as the routed stage
read_views
read_def $::env(FLOW_ECO_SPLICED)
set block [ord::get_db_block]

check_placement -verbose
check_antennas
drt::check_drc -output_file [file join $build eco_check_drc.rpt]
# dead ends of the stubs that cut nets keep above M4 are reported here and stay
set faults [count_wiring_faults]
puts "eco: $faults wiring faults, stubs' dead ends included"
set violations 0
set report [open [file join $build eco_check_drc.rpt] r]
foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} { incr violations }
}
close $report
puts "eco: $violations rule violations in the routed layout"
save route
if {$violations} {
    error "eco: $violations rule violations are left"
}
