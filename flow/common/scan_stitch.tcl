# ============================================================================
# scan_stitch.tcl
# Scan chains by placed location, per clock and supply
# ============================================================================
# scan_stitch -scan_enable PORT -chains {{CLOCK SUPPLY SCAN_IN SCAN_OUT [TAIL]} ..}
#             [-buffer CELL] [-band UM] [-report FILE] [-order FILE]
#   CLOCK: port behind buffers and clock gates (~ marks an inverted clock); SUPPLY: net on VDD
#   TAIL: glob of flops with a reset; the one nearest SCAN_OUT ends the chain, so that scan_out holds a
#         defined value from reset on in the functional modes (Design Specification, section on scan)

namespace eval scan_stitch {}

# Source port of a pin, through buffers and inverters (and clock gates if asked); ~ marks an inversion
proc scan_stitch::root {iterm {through_gates 0}} {
  set net [$iterm getNet]
  set inverted 0
  for {set step 0} {$step < 64} {incr step} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "[expr {$inverted ? "~" : ""}][$bterm getName]"
      }
    }
    set driver [driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set cell [get_lib_cells [[$inst getMaster] getName]]
    set next ""
    if {$through_gates && [get_property $cell is_clock_gate]} {
      foreach pin [$inst getITerms] {
        if {[$pin getIoType] eq "INPUT" && [$pin getSigType] eq "CLOCK"} {
          set next $pin
        }
      }
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      foreach pin [$inst getITerms] {
        if {[$pin getIoType] eq "INPUT" && [$pin getSigType] in {SIGNAL CLOCK}} {
          set next $pin
        }
      }
      if {[get_property $cell is_inverter]} {
        set inverted [expr {!$inverted}]
      }
    }
    if {$next eq ""} {
      return "[expr {$inverted ? "~" : ""}][$inst getName]/[$driver getName]"
    }
    set net [$next getNet]
  }
  return ""
}

# Centre of an instance in um
proc scan_stitch::centre {inst} {
  set box [$inst getBBox]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  return [list $x $y]
}

# Port pin location in um
proc scan_stitch::port_xy {bterm} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set found [$bterm getFirstPinLocation]
  if {[lindex $found 0]} {
    return [list [expr {[lindex $found 1] / double($units)}] [expr {[lindex $found 2] / double($units)}]]
  }
  return {}
}

# Snake through bands of height band, downward or upward
proc scan_stitch::snake {items band downward} {
  set bands [dict create]
  foreach item $items {
    lassign $item inst x y
    dict lappend bands [expr {int(floor($y / $band))}] $item
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$downward} {
    set keys [lreverse $keys]
  }
  set order {}
  set rising 1
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $bands $key]]
    if {!$rising} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set rising [expr {!$rising}]
  }
  return $order
}

# One chain: down one half and back up the other, so both ends lie at the port edge
proc scan_stitch::route {items band port} {
  set items [lsort -real -index 1 $items]
  set half [expr {[llength $items] / 2}]
  set west [lrange $items 0 [expr {$half - 1}]]
  set east [lrange $items $half end]

  # An unplaced port counts as on the north edge, west end
  if {![llength $port]} {
    set port {0.0 1e9}
  }
  lassign $port port_x port_y
  set ys [lmap item $items { lindex $item 2 }]
  set middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set from_top [expr {$port_y > $middle}]

  set first $west
  set second $east
  if {[llength $east] && [llength $west]} {
    set west_x [lindex [lindex $west 0] 1]
    set east_x [lindex [lindex $east end] 1]
    if {abs($port_x - $east_x) < abs($port_x - $west_x)} {
      set first $east
      set second $west
    }
  }
  return [concat [snake $first $band $from_top] [snake $second $band [expr {!$from_top}]]]
}

# Net of a port, made if missing
proc scan_stitch::port_net {block bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# Output pin driving a net, or empty
proc scan_stitch::driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin getIoType] eq "OUTPUT"} {
      return $pin
    }
  }
  return ""
}

# Removes a tie cell whose net drives nothing any more
proc scan_stitch::drop_idle_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  foreach pin [$net getITerms] {
    if {[$pin getIoType] ne "OUTPUT"} {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  set driver [driver $net]
  if {$loads == 0 && $driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

# Joins the chain's last output to its scan_out port, through a buffer
proc scan_stitch::join_output {block bterm net buffer} {
  set port_net [port_net $block $bterm]
  set driver [driver $port_net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set cell [get_lib_cells [[$inst getMaster] getName]]
    if {[get_property $cell is_buffer]} {
      foreach pin [$inst getITerms] {
        if {[$pin getIoType] eq "INPUT" && [$pin getSigType] eq "SIGNAL"} {
          set old [$pin getNet]
          $pin disconnect
          $pin connect $net
          drop_idle_tie $old
          return $inst
        }
      }
    }
    if {![string match TIE* [[$inst getMaster] getName]]} {
      error "scan_stitch: [$bterm getName] is driven by logic ([$inst getName])"
    }
    $driver disconnect
    odb::dbInst_destroy $inst
  }

  # New buffer at the port
  set master [[ord::get_db] findMaster $buffer]
  if {$master eq "NULL"} {
    error "scan_stitch: no cell $buffer"
  }
  set inst [odb::dbInst_create $block $master "scan_out_buffer_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]"]
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$pin getIoType] eq "INPUT"} {
      $pin connect $net
    } else {
      $pin connect $port_net
    }
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set xy [port_xy $bterm]
  if {[llength $xy]} {
    set core [$block getCoreArea]
    set x [expr {min(max(int([lindex $xy 0] * $units), [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(int([lindex $xy 1] * $units), [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $inst
}

proc scan_stitch {args} {
  set options [dict create \
    -scan_enable "" \
    -chains      {} \
    -buffer      "BUFx2_ASAP7_75t_R" \
    -band        2.16 \
    -report      "" \
    -order       ""]
  foreach {key value} $args {
    if {![dict exists $options $key]} {
      error "scan_stitch: unknown option $key"
    }
    dict set options $key $value
  }
  if {[dict get $options -scan_enable] eq "" || ![llength [dict get $options -chains]]} {
    error "scan_stitch: -scan_enable and -chains are required"
  }

  set block [ord::get_db_block]
  set enable [dict get $options -scan_enable]
  if {[$block findBTerm $enable] eq "NULL"} {
    error "scan_stitch: no port $enable"
  }

  # Scan flops by clock and supply
  set groups [dict create]
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    set se [$inst findITerm SE]
    if {$si eq "NULL" || $se eq "NULL"} {
      continue
    }
    # SE may sit behind the placer's buffer tree, never behind logic
    if {[scan_stitch::root $se] ne $enable} {
      error "scan_stitch: SE of [$inst getName] comes from [scan_stitch::root $se], not $enable"
    }
    set clock ""
    foreach pin [$inst getITerms] {
      if {[$pin getSigType] eq "CLOCK" && [$pin getIoType] eq "INPUT"} {
        set clock [scan_stitch::root $pin 1]
      }
    }
    set supply ""
    set power [$inst findITerm VDD]
    if {$power ne "NULL" && [$power getNet] ne "NULL"} {
      set supply [[$power getNet] getName]
    }
    lassign [scan_stitch::centre $inst] x y
    dict lappend groups [list $clock $supply] [list $inst $x $y]
  }

  # Chains of each group, ordered west to east by their scan_in pins
  set wanted [dict create]
  foreach chain [dict get $options -chains] {
    lassign $chain clock supply scan_in scan_out
    foreach name [list $scan_in $scan_out] {
      if {[$block findBTerm $name] eq "NULL"} {
        error "scan_stitch: no port $name"
      }
    }
    dict lappend wanted [list $clock $supply] $chain
  }
  dict for {key flops} $groups {
    if {![dict exists $wanted $key]} {
      error "scan_stitch: [llength $flops] scan flops on clock [lindex $key 0], supply [lindex $key 1] have no chain"
    }
  }

  set lines {}
  set orders {}
  dict for {key chains} $wanted {
    if {![dict exists $groups $key]} {
      error "scan_stitch: no scan flop on clock [lindex $key 0], supply [lindex $key 1]"
    }
    set flops [lsort -real -index 1 [dict get $groups $key]]
    set chains [lsort -real -index 0 [lmap chain $chains {
      list [lindex [scan_stitch::port_xy [$block findBTerm [lindex $chain 2]]] 0] $chain
    }]]

    # Each chain's tail first: the flop with reset nearest its scan_out port, taken from the group
    set tails [dict create]
    foreach entry $chains {
      lassign [lindex $entry 1] clock supply scan_in scan_out tail
      if {$tail eq ""} {
        continue
      }
      set port [scan_stitch::port_xy [$block findBTerm $scan_out]]
      if {![llength $port]} {
        error "scan_stitch: $scan_out is not placed, so no tail can be chosen for it"
      }
      set best -1
      set best_distance 1e30
      for {set at 0} {$at < [llength $flops]} {incr at} {
        lassign [lindex $flops $at] inst x y
        if {![string match $tail [$inst getName]]} {
          continue
        }
        set distance [expr {abs($x - [lindex $port 0]) + abs($y - [lindex $port 1])}]
        if {$distance < $best_distance} {
          set best $at
          set best_distance $distance
        }
      }
      if {$best < 0} {
        error "scan_stitch: no flop matches the tail $tail of $scan_out"
      }
      dict set tails $scan_out [lindex $flops $best]
      set flops [lreplace $flops $best $best]
    }

    set count [llength $chains]
    set total [llength $flops]
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex [lindex $chains $index] 1] clock supply scan_in scan_out
      set piece [lrange $flops [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
      set in_port [$block findBTerm $scan_in]
      set order [scan_stitch::route $piece [dict get $options -band] [scan_stitch::port_xy $in_port]]
      if {[dict exists $tails $scan_out]} {
        lappend order [dict get $tails $scan_out]
      }

      # Stitch: SI from the previous QN, so each stage inverts
      set net [scan_stitch::port_net $block $in_port]
      set length 0.0
      set last {}
      foreach item $order {
        lassign $item inst x y
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
          $si disconnect
        }
        $si connect $net
        if {[llength $last]} {
          set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
        }
        set last [list $x $y]

        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName]_scan"]
          $qn connect $net
        }
        lappend orders "$scan_in [$inst getName]"
      }
      scan_stitch::join_output $block [$block findBTerm $scan_out] $net [dict get $options -buffer]

      set flop_count [llength $order]
      lappend lines [format "%-12s %-12s %-8s %-8s %6d %9.0f %-4s %s" $scan_in $scan_out $clock $supply $flop_count $length \
        [expr {$flop_count % 2 ? "yes" : "no"}] "[[lindex [lindex $order 0] 0] getName] .. [[lindex [lindex $order end] 0] getName]"]
    }
  }

  # Chain table
  set table [list [format "%-12s %-12s %-8s %-8s %6s %9s %-4s %s" scan_in scan_out clock supply flops wire_um inv "first .. last"]]
  lappend table {*}$lines
  puts [join $table "\n"]
  if {[dict get $options -report] ne ""} {
    set channel [open [dict get $options -report] w]
    puts $channel [join $table "\n"]
    close $channel
  }
  if {[dict get $options -order] ne ""} {
    set channel [open [dict get $options -order] w]
    puts $channel [join $orders "\n"]
    close $channel
  }
}
