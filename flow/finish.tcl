source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_corner_libraries {SS FF}
read_db [file join $build route.odb]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# final layout and netlists
# taps and fillers carry no signal, so the logical netlist leaves them out and a second one holds every cell
write_def [file join $build final.def]
write_db [file join $build final.odb]
set physical {}
foreach vt {R L SL} {
    lappend physical TAPCELL_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $physical [file join $build final.v]
write_verilog [file join $build final_physical.v]

# abstract
set views $::env(FLOW_VIEWS)
file mkdir $views
set lef [file join $views ddu.lef]
write_abstract_lef $lef

# south pins of the abstract in the order of the pin order file
set south {}
set order [open $::env(FLOW_SOUTH_PINS) r]
foreach line [split [read $order] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lappend south [lindex $line 1]
}
close $order
set abstract [open $lef r]
set found {}
set pin ""
foreach line [split [read $abstract] \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
        set placed 0
    } elseif {$pin ne "" && !$placed && [regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> left bottom right]} {
        if {$bottom <= 0.0} { lappend found [list [expr {($left + $right) / 2}] $pin] }
        set placed 1
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    }
}
close $abstract
set found [lmap pin [lsort -real -index 0 $found] { lindex $pin 1 }]
if {$found ne $south} {
    for {set index 0} {[lindex $found $index] eq [lindex $south $index]} {incr index} {}
    error "finish: the abstract's south pins leave the pin order file at place $index: [lindex $found $index] for [lindex $south $index]"
}
puts "finish: [llength $found] south pins of [file tail $lef] in the order of [file tail $::env(FLOW_SOUTH_PINS)]"

# wires for the stage report only
# flow/parasitics.tcl writes the SPEF from final.def with sign-off's extraction. This one reads about 8% more
# capacitance, which put the worst setup slack 6.9 ps below sign-off's.
extract_parasitics -for_timing -ext_model_file [file join $tech rcx_patterns_7m.rules]

report_stage final
