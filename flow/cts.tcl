source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_corner_libraries {SS FF}
read_db [file join $build place.odb]
read_constraints
source [file join $tech fastroute.tcl]
set block [ord::get_db_block]
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# clock wires on M5
# the platform estimates clock wires at 51 ohm/um, against 19 on M5, and a tree built for that
# comes out long and late
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# the tree builder would give the SRAMs a macro tree of their own, clocked well before the flops
# next to them. Their pins are hung on the register tree once it stands.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    dict set srams [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}
puts "cts: [dict size $srams] SRAM clock pins taken off [lsort -unique [dict values $srams]]"

# trees
# both clocks enter at the middle of the north edge. The clock gates stay as the RTL has them,
# without copies.
# The tree builder moves each clock gate to the middle of its registers, which took the gates of the
# 512-bit fetch, skid, arbiter and write-back registers 94 to 148 um from their enable logic. Gates of
# at least FLOW_HOLD_CLOCK_GATES registers stay where placement put them while the trees are built.
set held_gates {}
if {[info exists ::env(FLOW_HOLD_CLOCK_GATES)] && $::env(FLOW_HOLD_CLOCK_GATES) ne ""} {
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set registers [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
        if {$registers >= $::env(FLOW_HOLD_CLOCK_GATES)} {
            $inst setPlacementStatus FIRM
            lappend held_gates $inst
        }
    }
}
clock_tree_synthesis -no_gate_clones
report_cts
foreach inst $held_gates {
    $inst setPlacementStatus PLACED
}
if {[llength $held_gates]} {
    puts "cts: [join [lmap inst $held_gates { $inst getName }] {, }] held in place while the trees were built"
}

# SRAMs on the register tree
# each SRAM gets a buffer of its own, fed from the tree net nearest its pin that feeds leaf buffers,
# so it is clocked with the leaves and adds no load to any register's net. Only buffers and an
# even number of inverters lie on the way, no clock gate.
proc is_repeater {inst} {
    regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

proc tree_nets {root} {
    set found {}
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        set sinks 0
        set repeaters {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                lappend repeaters $iterm
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend queue [list $next [expr {$inversions + [string match *INV* [[$inst getMaster] getName]]}]]
                }
            } elseif {![string match ICG* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
                incr sinks
            }
        }
        dict set found [$net getName] [list $inversions $sinks $repeaters]
    }
    return $found
}

set sram_clock_cell BUFx6f_ASAP7_75t_R

# SRAM leaves
# with FLOW_SRAM_LEAVES set, each even bank and any SRAM farther than sram_leaf_reach from a leaf buffer
# gets a buffer at its pin fed from the nearest pin one buffer above the registers. Such pins are those of
# leaf buffers and of clock gates that drive leaf buffers, which the tree builder times alike. Every
# register beside the even banks is behind a lane's clock gate, so their nearest leaf buffer lies 17 to
# 59 um away. The reach is that of the tree's own leaves, nine in ten of which span at most 19 um.
set sram_leaves [expr {[info exists ::env(FLOW_SRAM_LEAVES)] && $::env(FLOW_SRAM_LEAVES) ni {"" 0}}]
set sram_leaf_banks {u_staging.u_bank0.u_ram u_staging.u_bank2.u_ram u_staging.u_bank4.u_ram u_staging.u_bank6.u_ram}
set sram_leaf_reach 20.0

proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_repeater $inst] && ![string match ICG* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

proc leaf_feed_pins {nets} {
    set block [ord::get_db_block]
    set found {}
    dict for {net_name entry} $nets {
        lassign $entry inversions
        if {$inversions % 2} continue
        foreach iterm [[$block findNet $net_name] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL" && [drives_registers $out]} { lappend found [list $net_name $iterm buffer] }
            } elseif {[string match ICG* [[$inst getMaster] getName]]} {
                set out [[$inst findITerm GCLK] getNet]
                if {$out eq "NULL"} continue
                foreach load [$out getITerms] {
                    if {![$load isInputSignal] || ![is_repeater [$load getInst]]} continue
                    set next [[[$load getInst] findITerm Y] getNet]
                    if {$next ne "NULL" && [drives_registers $next]} {
                        lappend found [list $net_name $iterm gate]
                        break
                    }
                }
            }
        }
    }
    return $found
}

if {$sram_leaves} {
    foreach name $sram_leaf_banks {
        if {![dict exists $srams $name]} { error "cts: no SRAM $name to give a leaf" }
    }
    dict for {name clock} $srams {
        set pin [[$block findInst $name] findITerm clk]
        set box [$pin getBBox]
        set nearest {}
        foreach feed [leaf_feed_pins [tree_nets [$block findNet $clock]]] {
            lassign $feed net_name iterm kind
            lassign [$iterm getAvgXY] - x y
            set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
            foreach key [list any $kind] {
                if {![dict exists $nearest $key] || $distance < [lindex [dict get $nearest $key] 0]} {
                    dict set nearest $key [list $distance $net_name [[$iterm getInst] getName]]
                }
            }
        }
        if {![dict exists $nearest any]} { error "cts: no leaf feed of $clock for $name" }
        set leaf_distance [expr {[dict exists $nearest buffer] ? [um [lindex [dict get $nearest buffer] 0]] : Inf}]
        if {$name ni $sram_leaf_banks && $leaf_distance <= $sram_leaf_reach} continue
        lassign [dict get $nearest any] distance net_name tap
        $pin connect [$block findNet $net_name]
        insert_buffer -buffer_cell $sram_clock_cell -load_pins [get_pins $name/clk] \
            -location [list [um [$box xCenter]] [um [$box yCenter]]] -buffer_name sram_leaf -net_name sram_leaf
        dict unset srams $name
        puts [format "cts: %s given a leaf of its own on %s, %.1f um from %s, where the nearest leaf buffer is %.1f um away" \
            $name $net_name [um $distance] $tap $leaf_distance]
    }
}

dict for {name clock} $srams {
    set pin [[$block findInst $name] findITerm clk]
    set box [$pin getBBox]
    set nets [tree_nets [$block findNet $clock]]
    set best ""
    set best_distance 0
    dict for {net_name entry} $nets {
        lassign $entry inversions - repeaters
        if {$inversions % 2} continue
        foreach iterm $repeaters {
            set out [[[$iterm getInst] findITerm Y] getNet]
            if {$out eq "NULL" || [lindex [dict get $nets [$out getName]] 1] == 0} continue
            lassign [$iterm getAvgXY] - x y
            set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net_name
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "cts: no tree net of $clock for $name" }
    $pin connect [$block findNet $best]
    insert_buffer -buffer_cell $sram_clock_cell -load_pins [get_pins $name/clk] \
        -location [list [um [$box xCenter]] [um [$box yCenter]]] -buffer_name sram_clock -net_name sram_clock
    puts [format "cts: %s clocked from %s, %.1f um from a leaf buffer" $name $best [um $best_distance]]
}

# trees evened out with the SRAM buffers in place
estimate_parasitics -placement
even_clock_trees

# ctl_clk delayed to clk
# ctl_clk is clk halved outside the block, with its rising edges on clk's, so paths between the two
# see the difference of their trees as skew. The tree builder balances each clock alone, and the
# 110 registers of ctl_clk come out about 90 ps (SS) ahead of clk's. Buffers after the ctl_clk port
# bring its mean arrival to clk's.
# With FLOW_CTL_CLK_TRIM_PS set, buffers go in until ctl_clk is no more than that ahead, and their sizes
# are then picked for the SS gap alone, since a whole buffer is about 31 ps at SS.
set ::clock_tree_built 1
set delay_cell BUFx4_ASAP7_75t_R
set delays 0
set gap_limit 12.0
set ctl_clk_trim [expr {[info exists ::env(FLOW_CTL_CLK_TRIM_PS)] && $::env(FLOW_CTL_CLK_TRIM_PS) ne ""}]
if {$ctl_clk_trim} { set gap_limit $::env(FLOW_CTL_CLK_TRIM_PS) }
estimate_parasitics -placement
while {1} {
    set gap [lindex [clock_gaps] 0]
    puts [format "cts: ctl_clk %.1f ps ahead of clk at SS after %d delay buffers" $gap $delays]
    if {$gap < $gap_limit} break
    if {$delays == 12} { error "cts: ctl_clk still $gap ps ahead of clk after $delays buffers" }
    insert_buffer -net ctl_clk -buffer_cell $delay_cell -buffer_name ctl_clk_delay -net_name ctl_clk_delay
    incr delays
    estimate_parasitics -placement
}

if {$ctl_clk_trim} {
    balance_clocks -placement SS
} else {
    balance_clocks -placement
}
detailed_placement

# clock gates' test enables by location
# the tree builder moves each clock gate to the middle of its registers, up to 120 um from where
# the scan_en tree found it, so each gate takes its test enable from the nearest leaf of that tree
set leaves {}
foreach inst [$block getInsts] {
    if {![regexp {^scan_en_buffer_[0-9]+_0_[0-9]+$} [$inst getName]]} continue
    set box [$inst getBBox]
    lappend leaves [list [[$inst findITerm Y] getNet] [$box xCenter] [$box yCenter]]
}
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set best ""
    foreach leaf $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set enable [$inst findITerm SE]
    set old [$enable getNet]
    if {$old ne $best} {
        $old setDoNotTouch 0
        $best setDoNotTouch 0
        $enable disconnect
        $enable connect $best
        $old setDoNotTouch 1
        $best setDoNotTouch 1
        incr moved
    }
}
puts "cts: $moved clock gates take their test enable from a nearer scan_en leaf"

# port budgets against the tree
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts-tree
write_failing_registers [file join $build cts_tree_failing.tsv]

# setup at SS, hold at FF
# hold aims 10 ps past the limit, which routing may take back; the SRAM inputs need 50 ps of hold
# at every corner and get their buffers here
repair_timing -setup_margin 15 -hold_margin 10
buffer_bare_inputs
detailed_placement
check_placement -verbose

global_connect
check_supplies
check_constraints

estimate_parasitics -placement
report_stage cts
report_scan_en_slew cts

# SRAM clocks against the registers
# an arrival is taken midway between early and late, as for the registers' mean
proc rise_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no rising clk arrival at $pin"
    }
    expr {($early + $late) / 2}
}

if {$sram_leaves} {
    foreach corner {SS FF} {
        dict set register_mean $corner [mean_clock_arrival clk $corner]
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [$inst findITerm clk]
        set box [$pin getBBox]
        set own [[$pin getNet] getFirstOutput]
        lassign [$own getAvgXY] - x y
        set own_distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
        set input [[$own getInst] findITerm A]
        set feed [[$input getNet] getFirstOutput]
        lassign [$input getAvgXY] - x y
        lassign [$feed getAvgXY] - feed_x feed_y
        set feed_distance [expr {abs($x - $feed_x) + abs($y - $feed_y)}]
        set offsets [lmap corner {SS FF} {
            expr {[rise_arrival [$inst getName]/clk $corner] - [dict get $register_mean $corner]}
        }]
        puts [format "cts: %s %.1f um from %s, fed by %s %.1f um away, clock %+.1f ps against the registers' mean at SS, %+.1f ps at FF" \
            [$inst getName] [um $own_distance] [[$own getInst] getName] [[$feed getInst] getName] [um $feed_distance] {*}$offsets]
    }
}

save cts
