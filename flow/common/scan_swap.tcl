# ============================================================================
# scan_swap.tcl
# Plain flops to scan flops by odb after floorplan
# ============================================================================
# scan_swap -scan_enable PORT [-from PATTERN] [-to CELL] [-exclude {INSTANCE ..}]
#   -to names the scan cell without its flavour; each flop keeps its own flavour
#   SI stays open until scan_stitch; D, CLK and QN keep their nets

proc scan_swap {args} {
  set options [dict create \
    -scan_enable "" \
    -from        "DFFHQNx*_ASAP7_75t_*" \
    -to          "SDFHx1_ASAP7_75t" \
    -exclude     {}]
  foreach {key value} $args {
    if {![dict exists $options $key]} {
      error "scan_swap: unknown option $key"
    }
    dict set options $key $value
  }
  if {[dict get $options -scan_enable] eq ""} {
    error "scan_swap: -scan_enable is required"
  }

  set db [ord::get_db]
  set block [ord::get_db_block]

  # Scan enable net
  set enable_port [$block findBTerm [dict get $options -scan_enable]]
  if {$enable_port eq "NULL"} {
    error "scan_swap: no port [dict get $options -scan_enable]"
  }
  set enable_net [$enable_port getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block [dict get $options -scan_enable]]
    $enable_port connect $enable_net
  }

  # Flops to swap
  set flops {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match [dict get $options -from] [[$inst getMaster] getName]]} {
      continue
    }
    set skip 0
    foreach pattern [dict get $options -exclude] {
      if {[string match $pattern $name]} {
        set skip 1
        break
      }
    }
    if {!$skip} {
      lappend flops $inst
    }
  }

  # Swap
  set swapped 0
  foreach inst $flops {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]

    # Flavour suffix after the last underscore
    set flavour [string range $master_name [string last _ $master_name] end]
    set master [$db findMaster "[dict get $options -to]$flavour"]
    if {$master eq "NULL"} {
      error "scan_swap: no cell [dict get $options -to]$flavour for $name"
    }

    # Nets of the plain flop
    set nets {}
    foreach pin {D CLK QN} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "scan_swap: $name ($master_name) has no pin $pin"
      }
      dict set nets $pin [$iterm getNet]
    }
    set dont_touch [$inst isDoNotTouch]

    # New cell under a temporary name, then the old name back
    set scan [odb::dbInst_create $block $master "${name}__scan"]
    foreach pin {D CLK QN} {
      set net [dict get $nets $pin]
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net

    if {[$inst isPlaced]} {
      $scan setOrient [$inst getOrient]
      $scan setLocation {*}[$inst getLocation]
      $scan setPlacementStatus [$inst getPlacementStatus]
    }

    odb::dbInst_destroy $inst
    $scan rename $name
    if {$dont_touch} {
      $scan setDoNotTouch 1
    }
    incr swapped
  }

  # Flops left plain stay off every chain
  set plain 0
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      incr plain
    }
  }

  puts "scan_swap: $swapped flops to scan cells, $plain left plain, SE on [$enable_net getName]"
  return $swapped
}
