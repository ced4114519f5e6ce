source [file join [file dirname [info script]] setup.tcl]

read_libraries
read_db [file join $build pdn.odb]
read_constraints
source [file join $tech fastroute.tcl]
set block [ord::get_db_block]
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
check_macros 1.08

# port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# global placement
# repairs leave scan_en alone until the chains are stitched, since the stitch builds its tree.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -routability_driven -density 0.60

# scan chains, stitched by place
unset_dont_touch [get_nets scan_en]
source [file join [file dirname [info script]] scan_stitch.tcl]
set_dont_touch [get_nets scan_en]
global_placement -incremental -timing_driven -routability_driven -density 0.60
unset_dont_touch [get_nets scan_en]

# scan_en port buffer and tree
# buffer_ports passes over scan_en, which case analysis holds, so its buffer is put in here. The tree
# is then kept as built, so that later repairs put no inverter pairs into it.
scan_enable_tree
set port [[$block findBTerm scan_en] getBBox]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name scan_en_port -net_name scan_en_port \
    -location [list [um [$port xMax]] [um [$port yMin]]]
set tree [list [$block findNet scan_en]]
for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach iterm [[lindex $tree $index] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] isCoreAutoPlaceable] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend tree [[$inst findITerm Y] getNet]
        }
    }
}
set_dont_touch [lmap net $tree { get_nets [$net getName] }]
puts "place: scan_en tree of [llength $tree] nets kept"

# electrical repair and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros 1.08

# spare cells, for a build whose later changes are made in metal
# they go into the free sites of the legal placement and are then held FIRM, which the later detailed
# placements treat as fixed, and marked untouchable with their tie nets, so that no repair resizes,
# buffers or removes them; the extra regions follow this layout's macros and register logic
if {[info exists ::env(FLOW_SPARES)] && $::env(FLOW_SPARES) ne ""} {
    source [file join [file dirname [info script]] spares.tcl]
    set spares::extra [spares::regions_of_layout 1.08]
    puts "place: spare regions [join [lmap {region box count} $spares::extra { list $region $box }] {, }] um"
    spare_cells_add
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus FIRM }
    }
    set_dont_touch [get_cells spare_*]
    set_dont_touch [get_nets spare_*]
    check_placement -verbose
    spare_cells_write_list [file join $build spares.csv]
}

# supplies of the cells that placement added
global_connect
check_supplies
check_constraints

# report at SS on estimated wires
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout input_pins}
report_worst_slack -max
report_worst_slack -min
report_scan_en_slew place
report_wns
report_tns

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
puts [format "place: utilisation %.1f%% (cells, taps and macros over the core), %d cells, SLVT %.1f%%" \
    [expr {100 * $used / $core_area}] $cells [expr {100.0 * $slvt / $cells}]]

save place
