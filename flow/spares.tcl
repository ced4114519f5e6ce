namespace eval spares {
    # cluster composition: kind, master, count and the level its inputs are tied to
    # each input sits at the level that lets its gate stand in for a smaller one with only some inputs moved
    variable kinds {
        dff   SDFHx1_ASAP7_75t_R    2 0
        xor2  XOR2xp5_ASAP7_75t_R   2 0
        aoi21 AOI21xp33_ASAP7_75t_R 2 0
        oai21 OAI21xp33_ASAP7_75t_R 2 1
        buf   BUFx2_ASAP7_75t_R     2 0
        nand2 NAND2xp33_ASAP7_75t_R 4 1
        nor2  NOR2xp33_ASAP7_75t_R  4 0
        inv   INVxp33_ASAP7_75t_R   4 0
    }
    variable ties {0 {tielo TIELOx1_ASAP7_75t_R} 1 {tiehi TIEHIx1_ASAP7_75t_R}}
    variable tie_fanout 32

    # grid pitch, and the reach from every point of the rows to a spare logic cell, in um
    variable pitch 20.0
    variable reach 20.0

    # a grid point moves at most snap onto a row, and its cluster's spot at most shift from there
    variable snap 1.0
    variable shift 5.0

    # a spot needs room times the cluster's sites free in a square of side window, and its cells stay within spread
    variable window 6.0
    variable room 2.0
    variable spread 8.0

    # reach sampled every step along the rows, with at most fill_limit clusters added for gaps
    variable step 0.5
    variable fill_limit 40

    # extra clusters: region, box in um, count
    # the register box holds most of u_regs in the release 1.0 layout
    variable extra {
        control   {168.5 20.5 246.8 64.7}  2
        south     {1.08 1.08 256.82 20.52} 4
        registers {154.0 65.0 174.0 84.0}  1
    }

    # placement state, in database units
    variable site
    variable height
    variable bottom
    variable segments
    variable lines
    variable free
    variable members
    variable clusters
    variable cells
    variable counts
}

# cells of one cluster, widest first: kind, index, master, width in sites
proc spares::read_members {} {
    variable kinds
    variable ties
    variable tie_fanout
    variable site
    variable members {}
    set db [ord::get_db]
    set loads {}
    foreach {kind name count level} $kinds {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spares: master $name is not loaded"
        }
        for {set i 0} {$i < $count} {incr i} {
            lappend members [list $kind $i $master [expr {[$master getWidth] / $site}]]
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                dict incr loads $level $count
            }
        }
    }
    dict for {level count} $loads {
        lassign [dict get $ties $level] kind name
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spares: master $name is not loaded"
        }
        for {set i 0} {$i < ($count + $tie_fanout - 1) / $tie_fanout} {incr i} {
            lappend members [list $kind $i $master [expr {[$master getWidth] / $site}]]
        }
    }
    set members [lsort -integer -decreasing -index 3 $members]
}

# rows as segments, each with a string of free (1) and taken (0) sites
proc spares::read_rows {block} {
    variable site
    variable height
    variable bottom
    variable segments {}
    variable lines
    variable free
    array unset lines
    array unset free

    set rows [$block getRows]
    set site [[[lindex $rows 0] getSite] getWidth]
    set height [[[lindex $rows 0] getSite] getHeight]
    set bottom [[$block getCoreArea] yMin]
    foreach row $rows {
        if {[$row getSpacing] != $site || [[$row getSite] getHeight] != $height} {
            error "spares: row [$row getName] is not on the core site"
        }
        lassign [$row getOrigin] x y
        set index [llength $segments]
        lappend segments [list $x $y [$row getSiteCount] [$row getOrient]]
        lappend lines([expr {($y - $bottom) / $height}]) $index
        set free($index) [string repeat 1 [$row getSiteCount]]
    }

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            error "spares: filler [$inst getName] is still placed, remove the fillers first"
        }
        if {[string match spare_* [$inst getName]]} {
            error "spares: [$inst getName] is already in the design"
        }
        if {[$inst isPlaced]} {
            take [$inst getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        take [$blockage getBBox]
    }
}

proc spares::mark {index first width value} {
    variable free
    set free($index) [string replace $free($index) $first [expr {$first + $width - 1}] [string repeat $value $width]]
}

# sites under a box taken
proc spares::take {box} {
    variable site
    variable height
    variable bottom
    variable segments
    variable lines
    set first [expr {max(0, ([$box yMin] - $bottom) / $height)}]
    set last [expr {int(ceil(double([$box yMax] - $bottom) / $height)) - 1}]
    for {set line $first} {$line <= $last} {incr line} {
        if {![info exists lines($line)]} continue
        foreach index $lines($line) {
            lassign [lindex $segments $index] x0 y0 count
            set left [expr {max(0, ([$box xMin] - $x0) / $site)}]
            set right [expr {min($count, int(ceil(double([$box xMax] - $x0) / $site)))}]
            if {$left < $right} {
                mark $index $left [expr {$right - $left}] 0
            }
        }
    }
}

# nearest point of a row's centre line to x y, within limit, or nothing
proc spares::on_rows {x y limit} {
    variable site
    variable height
    variable bottom
    variable segments
    variable lines
    set best {}
    set best_cost [expr {$limit + 1}]
    set centre [expr {int(floor(double($y - $bottom) / $height))}]
    set span [expr {int(ceil(double($limit) / $height))}]
    for {set line [expr {$centre - $span}]} {$line <= $centre + $span} {incr line} {
        if {![info exists lines($line)]} continue
        set row_y [expr {$bottom + $line * $height + $height / 2}]
        foreach index $lines($line) {
            lassign [lindex $segments $index] x0 y0 count
            set row_x [expr {min(max($x, $x0), $x0 + $count * $site)}]
            set cost [expr {abs($row_x - $x) + abs($row_y - $y)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $row_x $row_y]
            }
        }
    }
    return $best
}

# free sites in a square of the given side around x y
proc spares::room_at {x y side} {
    variable site
    variable height
    variable bottom
    variable segments
    variable lines
    variable free
    set half [expr {$side / 2}]
    set count 0
    set first [expr {int(floor(double($y - $half - $bottom) / $height))}]
    set last [expr {int(ceil(double($y + $half - $bottom) / $height))}]
    for {set line $first} {$line < $last} {incr line} {
        if {![info exists lines($line)]} continue
        foreach index $lines($line) {
            lassign [lindex $segments $index] x0 y0 sites
            set left [expr {max(0, ($x - $half - $x0) / $site)}]
            set right [expr {min($sites, ($x + $half - $x0) / $site)}]
            if {$left < $right} {
                incr count [string length [string map {0 {}} [string range $free($index) $left [expr {$right - 1}]]]]
            }
        }
    }
    return $count
}

# free sites for a cell of the given width whose centre lies nearest x y, within limit: segment and first site
proc spares::find_place {x y width limit} {
    variable site
    variable height
    variable bottom
    variable segments
    variable lines
    variable free
    set best {}
    set best_cost $limit
    set centre [expr {int(floor(double($y - $bottom) / $height))}]
    set span [expr {int(ceil(double($limit) / $height))}]
    for {set offset 0} {$offset <= $span} {incr offset} {
        foreach line [lsort -unique [list [expr {$centre - $offset}] [expr {$centre + $offset}]]] {
            if {![info exists lines($line)]} continue
            set dy [expr {abs($bottom + $line * $height + $height / 2 - $y)}]
            if {$dy >= $best_cost} continue
            foreach index $lines($line) {
                lassign [lindex $segments $index] x0 y0 sites
                set left [expr {max(0, ($x - $limit - $x0) / $site)}]
                set right [expr {min($sites, ($x + $limit - $x0) / $site + 1)}]
                if {$left >= $right} continue
                set wanted [expr {int(round(double($x - $x0) / $site - $width / 2.0))}]
                foreach run [regexp -all -inline -indices {1+} [string range $free($index) $left [expr {$right - 1}]]] {
                    lassign $run start end
                    incr start $left
                    incr end $left
                    if {$end - $start + 1 < $width} continue
                    set first [expr {min(max($wanted, $start), $end - $width + 1)}]
                    set cost [expr {abs($x0 + ($first + $width / 2.0) * $site - $x) + $dy}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $index $first]
                    }
                }
            }
        }
    }
    return $best
}

# spot within shift of x y on 1 um rings: the nearest with room enough, else the roomiest
proc spares::find_spot {x y need} {
    variable shift
    variable window
    variable room
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set side [expr {round($window * $dbu)}]
    set best {}
    set best_room -1
    for {set ring 0} {$ring <= int($shift)} {incr ring} {
        set candidates {}
        for {set along -$ring} {$along <= $ring} {incr along} {
            set across [expr {$ring - abs($along)}]
            lappend candidates [list $along $across]
            if {$across} {
                lappend candidates [list $along -$across]
            }
        }
        foreach candidate $candidates {
            set spot_x [expr {$x + round([lindex $candidate 0] * $dbu)}]
            set spot_y [expr {$y + round([lindex $candidate 1] * $dbu)}]
            set found [room_at $spot_x $spot_y $side]
            if {$found >= $room * $need} {
                return [list $spot_x $spot_y]
            }
            if {$found > $best_room} {
                set best_room $found
                set best [list $spot_x $spot_y]
            }
        }
    }
    return $best
}

# sites for one cluster near x y: a list of name, master, segment, first site and width, or nothing and the reason
proc spares::place_cluster {number x y} {
    variable members
    variable spread
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set need 0
    foreach member $members {
        incr need [lindex $member 3]
    }
    lassign [find_spot $x $y $need] spot_x spot_y

    set placed {}
    set limit [expr {round($spread * $dbu)}]
    foreach member $members {
        lassign $member kind i master width
        set place [find_place $spot_x $spot_y $width $limit]
        if {$place eq {}} {
            set reason [format "%d of %d cells placed, then no %d free sites for %s within %.1f um of (%.2f, %.2f) um" \
                [llength $placed] [llength $members] $width [$master getName] $spread \
                [expr {double($spot_x) / $dbu}] [expr {double($spot_y) / $dbu}]]
            foreach cell $placed {
                mark {*}[lrange $cell 2 4] 1
            }
            return [list {} $reason]
        }
        mark {*}$place $width 0
        lappend placed [list [format "spare_%02d_%s_%d" $number $kind $i] $master {*}$place $width]
    }
    return [list $placed {}]
}

# instances on their sites, and the inputs shared evenly among the tie cells of their level
proc spares::build_cluster {number placed} {
    variable kinds
    variable ties
    variable site
    variable segments
    variable clusters
    variable cells
    set block [ord::get_db_block]

    set insts {}
    foreach cell $placed {
        lassign $cell name master index first
        lassign [lindex $segments $index] x0 y0 count orient
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation [expr {$x0 + $first * $site}] $y0
        $inst setPlacementStatus PLACED
        dict set insts $name $inst
        lappend cells [list $name $number]
    }

    set loads {}
    foreach {kind master count level} $kinds {
        for {set i 0} {$i < $count} {incr i} {
            foreach iterm [[dict get $insts [format "spare_%02d_%s_%d" $number $kind $i]] getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                    dict lappend loads $level $iterm
                }
            }
        }
    }
    dict for {level iterms} $loads {
        set kind [lindex [dict get $ties $level] 0]
        set nets {}
        for {set i 0} {[dict exists $insts [format "spare_%02d_%s_%d" $number $kind $i]]} {incr i} {
            set net [odb::dbNet_create $block [format "spare_%02d_%s_%d" $number [expr {$level ? "high" : "low"}] $i]]
            [[dict get $insts [format "spare_%02d_%s_%d" $number $kind $i]] getFirstOutput] connect $net
            lappend nets $net
        }
        set position 0
        foreach iterm $iterms {
            $iterm connect [lindex $nets [expr {$position * [llength $nets] / [llength $iterms]}]]
            incr position
        }
    }

    # dont_touch refuses new connections, so it comes last; flops stay free, since a dont_touch flop stops the tree builder
    dict for {name inst} $insts {
        if {![string match *_dff_* $name]} {
            $inst setDoNotTouch 1
        }
    }
    lappend clusters $number
}

# one cluster near x y, or a line saying why there is no room
proc spares::add_cluster {region x y} {
    variable clusters
    variable counts
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set number [llength $clusters]
    lassign [place_cluster $number $x $y] placed reason
    if {$placed eq {}} {
        puts [format "spares: no room for a %s cluster at (%.2f, %.2f) um: %s" $region \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $reason]
        return 0
    }
    build_cluster $number $placed
    dict incr counts $region
    return 1
}

# bound on the distance from any point of the rows (inside a box, if one is given) to the nearest spare logic cell,
# and the sample where it is reached; samples lie on the rows' centre lines, every step and at each end
proc spares::farthest {{within {}}} {
    variable site
    variable height
    variable segments
    variable step
    variable reach
    variable cells
    variable ties
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pace [expr {round($step * $dbu)}]
    set limit [expr {round(2 * $reach * $dbu)}]
    set tie_kinds [lmap {level tie} $ties { lindex $tie 0 }]

    set boxes {}
    foreach cell $cells {
        regexp {^spare_\d+_([a-z0-9]+)_\d+$} [lindex $cell 0] -> kind
        if {$kind in $tie_kinds} continue
        set box [[$block findInst [lindex $cell 0]] getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # per segment: each box sets the samples under it and the nearest one either side, then two sweeps carry
    # the distances along the row
    set worst -1
    set where {}
    foreach segment $segments {
        lassign $segment x0 y0 count
        set y [expr {$y0 + $height / 2}]
        set x1 [expr {$x0 + $count * $site}]
        set samples [expr {int(ceil(double($x1 - $x0) / $pace))}]
        set distance [lrepeat [expr {$samples + 1}] $limit]
        foreach box $boxes {
            lassign $box left low right high
            set dy [expr {max(0, $low - $y, $y - $high)}]
            if {$dy >= $limit} continue
            set first [expr {min($samples, max(0, int(floor(double($left - $x0) / $pace))))}]
            set last [expr {min($samples, max(0, int(ceil(double($right - $x0) / $pace))))}]
            for {set k $first} {$k <= $last} {incr k} {
                set x [expr {min($x0 + $k * $pace, $x1)}]
                set value [expr {$dy + max(0, $left - $x, $x - $right)}]
                if {$value < [lindex $distance $k]} {
                    lset distance $k $value
                }
            }
        }
        for {set k 1} {$k <= $samples} {incr k} {
            set value [expr {[lindex $distance $k-1] + min($x0 + $k * $pace, $x1) - ($x0 + ($k - 1) * $pace)}]
            if {$value < [lindex $distance $k]} {
                lset distance $k $value
            }
        }
        for {set k [expr {$samples - 1}]} {$k >= 0} {incr k -1} {
            set value [expr {[lindex $distance $k+1] + min($x0 + ($k + 1) * $pace, $x1) - ($x0 + $k * $pace)}]
            if {$value < [lindex $distance $k]} {
                lset distance $k $value
            }
        }

        set k 0
        foreach value $distance {
            set x [expr {min($x0 + $k * $pace, $x1)}]
            incr k
            if {$value <= $worst} continue
            if {$within ne {}} {
                lassign $within left low right high
                if {$x < $left || $x > $right || $y < $low || $y > $high} continue
            }
            set worst $value
            set where [list $x $y]
        }
    }
    if {$where eq {}} {
        return {}
    }
    # any point of a row lies within half a step and half a row of a sample
    return [list [expr {$worst + $pace / 2 + $height / 2}] {*}$where]
}

# the extra regions with their boxes taken from the layout at hand, for an outline other than release 1.0's:
# the control cluster between the bank row and the metadata SRAM over the macros' height, the south strip under
# the macros, and a square of one pitch around the median placed cell of u_regs; halo in um
proc spares::regions_of_layout {halo} {
    variable extra
    variable pitch
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set keep [expr {round($halo * $dbu)}]

    # macro row
    set bank_east {}
    set metadata_west {}
    set low {}
    set high {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set box [$inst getBBox]
        if {[$master getName] eq "fakeram7_256x34"} {
            lappend metadata_west [expr {[$box xMin] - $keep}]
        } else {
            lappend bank_east [expr {[$box xMax] + $keep}]
        }
        lappend low [expr {[$box yMin] - $keep}]
        lappend high [expr {[$box yMax] + $keep}]
    }
    if {[llength $metadata_west] != 1 || ![llength $bank_east]} {
        error "spares: found [llength $bank_east] banks and [llength $metadata_west] metadata SRAMs, not a bank row and one"
    }
    set bank_east [tcl::mathfunc::max {*}$bank_east]
    set low [tcl::mathfunc::min {*}$low]
    set high [tcl::mathfunc::max {*}$high]
    if {$metadata_west <= $bank_east} {
        error "spares: the metadata SRAM does not lie east of the bank row"
    }

    # register logic
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match u_regs.* [$inst getName]] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    if {![llength $xs]} {
        error "spares: no placed cell of u_regs"
    }
    set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    set half [expr {round($pitch * $dbu / 2)}]

    set boxes [dict create \
        control [list $bank_east $low $metadata_west $high] \
        south [list [$core xMin] [$core yMin] [$core xMax] $low] \
        registers [list [expr {max([$core xMin], $x - $half)}] [expr {max([$core yMin], $y - $half)}] \
            [expr {min([$core xMax], $x + $half)}] [expr {min([$core yMax], $y + $half)}]]]
    set regions {}
    foreach {region box count} $extra {
        if {![dict exists $boxes $region]} {
            error "spares: no box of the $region region is taken from the layout"
        }
        lappend regions $region [lmap value [dict get $boxes $region] { format %.3f [expr {double($value) / $dbu}] }] $count
    }
    return $regions
}

proc spare_cells_add {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set spares::clusters {}
    set spares::cells {}
    set spares::counts {}
    spares::read_rows $block
    spares::read_members
    set core [$block getCoreArea]

    # grid points over the core, each moved onto a row or dropped where it lies on a macro
    set columns [expr {int(ceil([$core dx] / ($spares::pitch * $dbu) - 1e-6))}]
    set rows [expr {int(ceil([$core dy] / ($spares::pitch * $dbu) - 1e-6))}]
    set snap [expr {round($spares::snap * $dbu)}]
    set dropped 0
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
            set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $rows)}]
            set point [spares::on_rows $x $y $snap]
            if {$point eq {}} {
                incr dropped
                continue
            }
            spares::add_cluster grid {*}$point
        }
    }
    puts [format "spares: grid of %d x %d at %.2f x %.2f um, %d points off the rows" $columns $rows \
        [expr {[$core dx] / double($columns * $dbu)}] [expr {[$core dy] / double($rows * $dbu)}] $dropped]

    # extra clusters, each at the point of its region farthest from the spares so far
    foreach {region box count} $spares::extra {
        set within [lmap value $box { expr {round($value * $dbu)} }]
        for {set i 0} {$i < $count} {incr i} {
            set found [spares::farthest $within]
            if {$found eq {}} {
                error "spares: the $region region ($box um) holds no row"
            }
            spares::add_cluster $region {*}[lrange $found 1 2]
        }
    }

    # more clusters where a point of the rows is still out of reach
    set reach [expr {round($spares::reach * $dbu)}]
    set before {}
    while {1} {
        lassign [spares::farthest] worst x y
        if {$worst <= $reach} break
        if {[list $worst $x $y] eq $before} {
            puts [format "spares: (%.2f, %.2f) um is left out of reach" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            break
        }
        if {[dict exists $spares::counts fill] && [dict get $spares::counts fill] >= $spares::fill_limit} {
            puts "spares: stopped after $spares::fill_limit clusters to fill gaps"
            break
        }
        set before [list $worst $x $y]
        spares::add_cluster fill $x $y
    }

    global_connect
    puts "spares: [llength $spares::clusters] clusters ([join [lmap {region count} $spares::counts { list $count $region }] {, }]),\
        [llength $spares::cells] cells"
    puts [format "spares: every point of the rows lies within %.2f um of a spare logic cell, the farthest near (%.2f, %.2f) um" \
        [expr {double($worst) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# spare list view: instance, cell, placed corner as in DEF, cluster
proc spare_cells_write_list {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set spares {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
            lappend spares [list [$inst getName] $cluster $inst]
        }
    }
    if {![llength $spares]} {
        error "spares: the design holds no spare cell"
    }
    set list [open $file w]
    puts $list "instance,cell,x_um,y_um,cluster"
    foreach spare [lsort -dictionary -index 0 $spares] {
        lassign $spare name cluster inst
        lassign [$inst getLocation] x y
        puts $list [format "%s,%s,%.3f,%.3f,%s" $name [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $cluster]
    }
    close $list
    puts "spares: [llength $spares] cells listed in [file tail $file]"
}
