namespace eval scan {
  # ASAP7 scan flops have only QN: the twin of DFFHQNx<n> is SDFHx<n> of the
  # same threshold voltage, which stores !D in functional mode and !SI in shift
  proc twin {master_name} {
    if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive flavour]} {
      return ""
    }
    set twin [[ord::get_db] findMaster "SDFHx${drive}_$flavour"]
    if {$twin eq "NULL"} {
      return ""
    }
    return $twin
  }

  proc is_scan_master {master} {
    return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
  }

  proc matches {name patterns} {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return 1
      }
    }
    return 0
  }

  proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_net"]
      $bterm connect $net
    }
    return $net
  }

  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return "NULL"
  }

  proc is_buffer {inst} {
    return [string match {BUF*} [[$inst getMaster] getName]]
  }

  proc is_tie {inst} {
    return [string match {TIE*} [[$inst getMaster] getName]]
  }

  proc signal_iterm {inst direction} {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
        return $iterm
      }
    }
    return "NULL"
  }

  # the net that an input port reaches through port buffers
  proc inward_net {net} {
    while 1 {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
        return $net
      }
      set next [[signal_iterm [[lindex $loads 0] getInst] OUTPUT] getNet]
      if {$next eq "NULL"} {
        return $net
      }
      set net $next
    }
  }

  # the net behind an output port's buffers, freed of its tie cell
  proc outward_net {net} {
    while 1 {
      set iterm [driver $net]
      if {$iterm eq "NULL"} {
        return $net
      }
      set inst [$iterm getInst]
      if {[is_tie $inst]} {
        $iterm disconnect
        odb::dbInst_destroy $inst
        return $net
      }
      if {![is_buffer $inst]} {
        error "scan: [$net getName] is driven by [$inst getName], not by a tie cell"
      }
      set net [[signal_iterm $inst INPUT] getNet]
    }
  }

  proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # flops in chain order: stripes of equal count across x, each run up its
  # west half and down its east half, so that both ends lie at the south edge
  proc order {flops count} {
    set placed {}
    foreach inst $flops {
      lassign [centre $inst] x y
      lappend placed [list $x $y [$inst getName] $inst]
    }
    set placed [lsort -integer -index 0 [lsort -index 2 $placed]]
    set total [llength $placed]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
      set first [expr {$chain * $total / $count}]
      set last [expr {($chain + 1) * $total / $count - 1}]
      set stripe [lrange $placed $first $last]
      set half [expr {[llength $stripe] / 2}]
      set up [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
      set down [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
      lappend chains [lmap entry [concat $up $down] {lindex $entry 3}]
    }
    return $chains
  }
}

# Replaces every flop that has a scan twin, except those matching -exclude,
# and ties its scan enable to -enable. Scan inputs stay open for scan_stitch.
proc scan_swap {args} {
  array set option {-enable scan_en -exclude {} -report ""}
  array set option $args
  set block [ord::get_db_block]
  set enable [scan::port_net $block $option(-enable)]

  set swapped {}
  set excluded {}
  set orphans {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$master findMTerm D] eq "NULL"} {
      continue
    }
    if {[scan::is_scan_master $master]} {
      continue
    }
    set name [$inst getName]
    if {[scan::matches $name $option(-exclude)]} {
      lappend excluded "$name [$master getName]"
      continue
    }
    set twin [scan::twin [$master getName]]
    if {$twin eq ""} {
      lappend orphans "$name [$master getName]"
      continue
    }

    # odb cannot swap masters whose pin counts differ: rebuild the instance
    set replacement [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        [$replacement findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    if {[$inst isPlaced]} {
      $replacement setOrient [$inst getOrient]
      $replacement setLocation {*}[$inst getLocation]
      $replacement setPlacementStatus PLACED
    }
    odb::dbInst_destroy $inst
    $replacement rename $name
    [$replacement findITerm SE] connect $enable
    lappend swapped $name
  }

  set lines [list "swapped [llength $swapped]" "excluded [llength $excluded]" "without twin [llength $orphans]"]
  foreach entry $excluded {
    lappend lines "excluded $entry"
  }
  foreach entry $orphans {
    lappend lines "without twin $entry"
  }
  puts [join [lrange $lines 0 2] "\n"]
  if {$option(-report) ne ""} {
    set file [open $option(-report) w]
    puts $file [join $lines "\n"]
    close $file
  }
  return [llength $swapped]
}

# Threads the scan flops into -chains chains, numbered from -first, between
# ports -scan_in[i] and -scan_out[i]. With -clock, only flops that clock
# reaches. Each chain passes first through the hardened -blocks, by their own
# ports of the same names. A cell at each chain end drives the port and
# restores the polarity: an inverter after an odd number of inverting flops.
proc scan_stitch {args} {
  array set option {-chains 8 -first 0 -scan_in scan_in -scan_out scan_out -clock "" -blocks {} -report "" -flavour ""}
  array set option $args
  set block [ord::get_db_block]
  set db [ord::get_db]

  set flops {}
  if {$option(-clock) ne ""} {
    set clocked {}
    foreach inst [all_registers -clock $option(-clock) -edge_triggered] {
      dict set clocked [sta::sta_to_db_inst $inst] 1
    }
  }
  foreach inst [$block getInsts] {
    if {![scan::is_scan_master [$inst getMaster]]} {
      continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      continue
    }
    if {$option(-clock) ne "" && ![dict exists $clocked $inst]} {
      continue
    }
    if {![$inst isPlaced]} {
      error "scan: [$inst getName] is not placed"
    }
    lappend flops $inst
  }
  if {[llength $flops] < $option(-chains)} {
    error "scan: [llength $flops] free scan flops for $option(-chains) chains"
  }

  # end cells take the flops' threshold voltage unless -flavour names one
  set flavour $option(-flavour)
  if {$flavour eq ""} {
    regexp {_(ASAP7_75t_[A-Z]+)$} [[[lindex $flops 0] getMaster] getName] -> flavour
  }
  set inverter [$db findMaster "INVx2_$flavour"]
  set buffer [$db findMaster "BUFx2_$flavour"]

  set lines {}
  set chain $option(-first)
  foreach members [scan::order $flops $option(-chains)] {
    set in_port "$option(-scan_in)\[$chain\]"
    set out_port "$option(-scan_out)\[$chain\]"
    set previous [scan::inward_net [scan::port_net $block $in_port]]

    foreach hard $option(-blocks) {
      set inst [$block findInst $hard]
      [$inst findITerm $in_port] connect $previous
      set iterm [$inst findITerm $out_port]
      set previous [$iterm getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "${hard}_${out_port}"]
        $iterm connect $previous
      }
      lappend lines [format "%d %s %s %s" $chain "block" $hard "+"]
    }

    set position 0
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $output connect $previous
      }
      lassign [scan::centre $inst] x y
      set polarity [expr {$position % 2 == 0 ? "-" : "+"}]
      lappend lines [format "%d %d %s %s %.3f %.3f" $chain $position [$inst getName] $polarity \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      incr position
    }

    # an odd count of QN stages inverts the chain: end with an inverter
    set master [expr {$position % 2 ? $inverter : $buffer}]
    set end [odb::dbInst_create $block $master "scan_end_$chain"]
    [scan::signal_iterm $end INPUT] connect $previous
    [scan::signal_iterm $end OUTPUT] connect [scan::outward_net [scan::port_net $block $out_port]]
    lassign [scan::centre [lindex $members end]] x y
    $end setLocation $x $y
    $end setPlacementStatus PLACED
    puts "scan chain $chain: $position flops, [llength $option(-blocks)] blocks, ends in [$master getName]"
    lappend lines [format "%d end %s %s" $chain [$end getName] [$master getName]]
    incr chain
  }

  if {$option(-report) ne ""} {
    set file [open $option(-report) w]
    puts $file "# chain position instance polarity x_um y_um"
    puts $file "# polarity: + where QN holds the bit shifted in at scan_in, - where it holds its inverse"
    puts $file [join $lines "\n"]
    close $file
  }
  return [expr {$chain - $option(-first)}]
}
