# runs in a scope of its own, so the calling stage keeps its variables
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # scan twins, vt suffix kept
  set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
  }

  set scan_en_term [$block findBTerm scan_en]
  if {$scan_en_term eq "NULL" || [$scan_en_term getNet] eq "NULL"} {
    error "scan swap: port scan_en is missing or unconnected"
  }
  set scan_en_net [$scan_en_term getNet]

  # flops without a twin stop the run
  set flops {}
  set orphans {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF[A-Z]*)(x[0-9p]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> kind drive vt]} {
      continue
    }
    if {[dict exists $scan_twins $kind$drive]} {
      lappend flops $inst [dict get $scan_twins $kind$drive]_$vt
    } else {
      lappend orphans "[$inst getName] ($master_name)"
    }
  }
  if {[llength $orphans] > 0} {
    puts "scan swap: [llength $orphans] flops have no scan twin:"
    foreach orphan [lrange $orphans 0 19] {
      puts "  $orphan"
    }
    error "scan swap: flops without a scan twin"
  }

  # replace each flop by its twin
  # swapMaster refuses masters with a different pin count, so the twin is a new
  # instance that takes over the nets, place and name of the old one.
  set counts [dict create]
  foreach {inst twin_name} $flops {
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "scan swap: master $twin_name is not loaded"
    }
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set scan_iterm [$scan_inst findITerm $pin]
      if {$scan_iterm eq "NULL"} {
        error "scan swap: $twin_name has no pin $pin"
      }
      $iterm disconnect
      $scan_iterm connect $net
    }
    $scan_inst setOrient [$inst getOrient]
    $scan_inst setLocation {*}[$inst getLocation]
    $scan_inst setPlacementStatus [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    [$scan_inst findITerm SE] connect $scan_en_net
    dict incr counts $twin_name
  }

  dict for {twin_name count} $counts {
    puts [format "scan swap: %6d %s" $count $twin_name]
  }
  puts "scan swap: [expr {[llength $flops] / 2}] flops replaced"
}

scan_swap
