source [file join [file dirname [info script]] setup.tcl]

# a scratch session for the new branches of a metal-only patch
# every other net is special wiring here, so that the router neither moves nor reroutes it, and each start net
# that gains pins is joined at one of its own segments, taken out of the held wiring as a pin of the branch
read_views
read_def $::env(FLOW_ECO_PATCHED)
source $::env(FLOW_ECO_BRANCHES)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set margin [expr {10 * [$block getDbUnitsPerMicron]}]

# the window around the branches, where held wiring is kept
set xs {}
set ys {}
foreach branch $branches {
    lassign $branch name anchor pins
    foreach {instance pin} $pins {
        set box [[[$block findInst $instance] findITerm $pin] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {[llength $anchor]} {
        lappend xs [lindex $anchor 1] [lindex $anchor 3]
        lappend ys [lindex $anchor 2] [lindex $anchor 4]
    }
}
set window [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
puts "eco_scratch: window [lmap v $window { format %.2f [expr {$v / double([$block getDbUnitsPerMicron])}] }] um"

proc in_window {x1 y1 x2 y2} {
    global window
    lassign $window wx1 wy1 wx2 wy2
    expr {$x2 >= $wx1 && $x1 <= $wx2 && $y2 >= $wy1 && $y1 <= $wy2}
}

# a wire's shapes in the window as special boxes of another net; the anchor segment is left out and returned
proc hold_shapes {wire target anchor} {
    global tech
    set swire ""
    set found ""
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        if {![in_window $x1 $y1 $x2 $y2]} continue
        if {![$shape isVia] && [llength $anchor] && $found eq ""} {
            lassign $anchor layer ax1 ay1 ax2 ay2
            if {[[$shape getTechLayer] getName] eq $layer && $x1 <= min($ax1, $ax2) && $x2 >= max($ax1, $ax2)
                && $y1 <= min($ay1, $ay2) && $y2 >= max($ay1, $ay2)} {
                set found [list $layer $x1 $y1 $x2 $y2]
                continue
            }
        }
        if {$swire eq ""} { set swire [odb::dbSWire_create $target ROUTED] }
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set boxes [$via getBoxes]
            set bx [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
            set by [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
            odb::dbSBox_create $swire $via [expr {$x1 - $bx}] [expr {$y1 - $by}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] $x1 $y1 $x2 $y2 NONE
        }
    }
    return $found
}

# a net whose pins all lie far from the window has no wire in it
proc near_window {net} {
    global margin
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {![llength $xs]} { return 1 }
    in_window [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
        [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
}

set routed {}
foreach branch $branches { lappend routed [lindex $branch 0] }

# every other net held
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $routed [$net getName]] >= 0} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        if {[near_window $net]} { hold_shapes $wire $net {} }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco_scratch: $held nets held as special wiring"

# start nets: their own wiring held under another name, the anchor segment a pin of the branch
foreach branch $branches {
    lassign $branch name anchor pins
    set net [$block findNet $name]
    if {![llength $anchor]} continue
    set wire [$net getWire]
    set hold [odb::dbNet_create $block held_$name]
    $hold setSpecial
    set segment [hold_shapes $wire $hold $anchor]
    if {$segment eq ""} { error "eco_scratch: $name has no segment at $anchor" }
    odb::dbWire_destroy $wire
    set new {}
    foreach {instance pin} $pins { lappend new "$instance/$pin" }
    foreach iterm [$net getITerms] {
        if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $new} { $iterm disconnect }
    }
    foreach bterm [$net getBTerms] { $bterm disconnect }
    set bterm [odb::dbBTerm_create $net anchor_$name]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    # the pin keeps clear of the segment's ends, where other nets' vias stand closest
    lassign $segment layer x1 y1 x2 y2
    set inset 60
    if {$x2 - $x1 > $y2 - $y1 && $x2 - $x1 > 4 * $inset} {
        set x1 [expr {$x1 + $inset}]
        set x2 [expr {$x2 - $inset}]
    } elseif {$y2 - $y1 > $x2 - $x1 && $y2 - $y1 > 4 * $inset} {
        set y1 [expr {$y1 + $inset}]
        set y2 [expr {$y2 - $inset}]
    }
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    puts "eco_scratch: $name joins its $layer segment at [format %.3f [expr {($x1 + $x2) / 2000.0}]] [format %.3f [expr {($y1 + $y2) / 2000.0}]]"
}

# the branches, up to M4
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -output_drc [file join $::env(FLOW_BUILD) eco_scratch_drc.rpt] -verbose 1
puts "eco_scratch: [detailed_route_num_drvs] violations after detailed routing"
write_def $::env(FLOW_ECO_SCRATCH_DEF)
