source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

# setup and hold through every pin that a metal-only patch changed, on one layout and its parasitics
# the start and the end are read with the flow's extraction, and the layout before routing with placement estimates
read_corner_libraries {SS FF}
if {[string match *.odb $::env(FLOW_ECO_TIMING_LAYOUT)]} {
    read_db $::env(FLOW_ECO_TIMING_LAYOUT)
} else {
    read_views
    read_def $::env(FLOW_ECO_TIMING_LAYOUT)
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(FLOW_ECO_PINS)
set stage $::env(FLOW_ECO_TIMING_STAGE)
if {[info exists ::env(FLOW_ECO_TIMING_SPEF)]} {
    foreach corner {SS FF} { read_spef -corner $corner $::env(FLOW_ECO_TIMING_SPEF) }
} else {
    estimate_parasitics -placement
}
puts [format "eco_timing: %s worst setup SS %.1f ps, hold FF %.1f ps" $stage [worst_slack SS max] [worst_slack FF min]]

# pins of the start layout are timed there too, where they exist
foreach name $changed_pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        puts "eco_timing: $stage $name not in this layout"
        continue
    }
    set line [format "eco_timing: %s %s" $stage $name]
    foreach {side corner} {max SS min FF} {
        set paths [find_timing_paths -path_delay $side -scenes $corner -through $pin -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            append line " $corner untimed"
            continue
        }
        set path [lindex $paths 0]
        append line [format " %s %.1f ps to %s" [expr {$side eq "max" ? "setup SS" : "hold FF"}] \
            [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
    }
    puts $line
}
