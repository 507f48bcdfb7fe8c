# ============================================================================
# 3_pdn.tcl
# Top grid: rails to M6, M7 to M9 mesh, bumps, VDD_SW islands
# ============================================================================
source flow/common/flow.tcl

open_stage [file join [flow_env BUILD] 2_floorplan.odb]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set reports [file join [flow_env BUILD] reports]

proc dbu {value} {
  return [expr {int(round($value * [[ord::get_db_tech] getDbUnitsPerMicron]))}]
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# ============================================================================
# Supply nets
# ============================================================================
# The east tiles' VDD pin is VDD_SW, switched off the die; everything else is on VDD
set east_pattern {^u_tile[2367]$}
add_global_connection -net VDD    -inst_pattern {^(?!u_tile[2367]$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -inst_pattern $east_pattern -pin_pattern {^VDD$} -power
add_global_connection -net VSS    -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# Every tile on its own rail, counted
set east_tiles {}
set supply_count [dict create VDD 0 VDD_SW 0]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm VDD] getNet]
  set expected [expr {[regexp $east_pattern [$inst getName]] ? "VDD_SW" : "VDD"}]
  if {$net eq "NULL" || [$net getName] ne $expected} {
    error "pdn: [$inst getName] VDD pin is on [expr {$net eq "NULL" ? "nothing" : [$net getName]}], not $expected"
  }
  dict incr supply_count $expected
  if {$expected eq "VDD_SW"} {
    lappend east_tiles $inst
  }
}
if {[dict get $supply_count VDD] != 4 || [dict get $supply_count VDD_SW] != 4} {
  error "pdn: tiles on VDD and VDD_SW: $supply_count; 4 and 4 expected"
}
puts "pdn: tiles by supply $supply_count"

# ============================================================================
# VDD_SW islands
# ============================================================================
# One island a row over the east pair of tiles and the channel between them; in it the power
# straps of M7 to M9 are VDD_SW, outside VDD. VSS runs everywhere.
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

set islands {}
foreach row {{u_tile2 u_tile3} {u_tile6 u_tile7}} {
  set boxes [lmap name $row { [$block findInst $name] getBBox }]
  lappend islands [list \
    [um [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]] \
    [um [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]] \
    [um [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]] \
    [um [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]]
}

# Gap between a VDD and a VDD_SW piece of one strap, centred on the island edge
set island_gap 1.0

# ============================================================================
# Bumps
# ============================================================================
# 50 um lattice over the whole outline, power and ground alternating like a chessboard. Each pad
# is a 16 um footprint that must lie on the die. Offset and parity are searched so that every
# east tile holds a whole power pad of its own (a VDD_SW bump), then for the most bumps, then for
# the most centred lattice.
set bump_pitch 50.0
set pad_size 16.0
set half_pad [expr {$pad_size / 2.0}]

proc lattice {offset length pitch half} {
  set positions {}
  for {set at $offset} {$at + $half <= $length + 1e-6} {set at [expr {$at + $pitch}]} {
    if {$at - $half >= -1e-6} {
      lappend positions $at
    }
  }
  return $positions
}

proc inside {x y half box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x - $half >= $x0 && $x + $half <= $x1 && $y - $half >= $y0 && $y + $half <= $y1}]
}

set east_boxes [lmap inst $east_tiles {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}]

# Lexicographic: the first figure that differs decides
proc better {score other} {
  foreach mine $score theirs $other {
    if {$mine > $theirs + 1e-9} {
      return 1
    }
    if {$mine < $theirs - 1e-9} {
      return 0
    }
  }
  return 0
}

set best {}
for {set step_x 0} {$step_x < 100} {incr step_x} {
  set offset_x [expr {$half_pad + 0.5 * $step_x}]
  set xs [lattice $offset_x $die_width $bump_pitch $half_pad]
  set margin_x [expr {abs(($xs eq {} ? 0 : [lindex $xs 0]) - ($die_width - [lindex $xs end]))}]
  for {set step_y 0} {$step_y < 100} {incr step_y} {
    set offset_y [expr {$half_pad + 0.5 * $step_y}]
    set ys [lattice $offset_y $die_height $bump_pitch $half_pad]
    set margin_y [expr {abs([lindex $ys 0] - ($die_height - [lindex $ys end]))}]
    foreach parity {0 1} {
      set served 0
      foreach box $east_boxes {
        set found 0
        for {set i 0} {$i < [llength $xs] && !$found} {incr i} {
          for {set j 0} {$j < [llength $ys] && !$found} {incr j} {
            if {($i + $j + $parity) % 2 == 0 && [inside [lindex $xs $i] [lindex $ys $j] $half_pad $box]} {
              set found 1
            }
          }
        }
        incr served $found
      }
      set score [list $served [expr {[llength $xs] * [llength $ys]}] [expr {-($margin_x + $margin_y)}]]
      if {$best eq "" || [better $score [lindex $best 0]]} {
        set best [list $score $offset_x $offset_y $parity]
      }
    }
  }
}
lassign $best score offset_x offset_y parity
if {[lindex $score 0] != [llength $east_boxes]} {
  error "pdn: no lattice gives every east tile a VDD_SW bump (best: [lindex $score 0] of [llength $east_boxes])"
}
set bump_xs [lattice $offset_x $die_width $bump_pitch $half_pad]
set bump_ys [lattice $offset_y $die_height $bump_pitch $half_pad]

# Bump nets: ground or power by parity; power over an island (its pad wholly on it) is VDD_SW
proc island_of {x y half islands} {
  foreach island $islands {
    if {[inside $x $y $half $island]} {
      return 1
    }
  }
  return 0
}

set bumps {}
for {set i 0} {$i < [llength $bump_xs]} {incr i} {
  for {set j 0} {$j < [llength $bump_ys]} {incr j} {
    set x [lindex $bump_xs $i]
    set y [lindex $bump_ys $j]
    if {($i + $j + $parity) % 2} {
      set net VSS
    } elseif {[island_of $x $y $half_pad $islands]} {
      set net VDD_SW
    } else {
      set net VDD
    }
    lappend bumps [list $net $x $y]
  }
}

# ============================================================================
# Upper mesh: M7, M8, M9 straps
# ============================================================================
# M9 and M8 carry power only. Under each bump column (M9) and bump row (M8) four straps,
# power, ground, power, ground, 2 um wide at 4 um pitch, all under the pad; midway between bump
# lines four more, and a power and ground pair at each quarter. M8 stops at 2 um, its widest. The
# midway power straps of M9 over the east columns stay VDD_SW across the spine (B): they join the
# two islands, so that VDD_SW is one grid on the die, and no pad lands on them.
# With one pair midway and none at the quarters, the drop on VDD_SW was 2.04% against the top's
# share of 1.9%, and 0.75% with M8 and M9 taken as ideal (run 03, ir); the mesh now has twelve
# straps in each 50 um where it had six.
set wide_width 2.0
set under_pad {-6.0 P -2.0 G 2.0 P 6.0 G}
set between {-6.0 B -2.0 G 2.0 B 6.0 G}
set quarter {-2.0 P 2.0 G}

proc strap_lines {bumps pitch length pattern_under pattern_between pattern_quarter} {
  set lines {}
  set first [lindex $bumps 0]
  set start [expr {$first - $pitch * ceil($first / $pitch)}]
  for {set centre $start} {$centre <= $length + $pitch} {set centre [expr {$centre + $pitch / 4.0}]} {
    set phase [expr {fmod($centre - $first + 100 * $pitch, $pitch) / $pitch}]
    if {abs($phase) < 1e-6 || abs($phase - 1.0) < 1e-6} {
      set pattern $pattern_under
    } elseif {abs($phase - 0.5) < 1e-6} {
      set pattern $pattern_between
    } else {
      set pattern $pattern_quarter
    }
    foreach {offset kind} $pattern {
      lappend lines [list [expr {$centre + $offset}] $kind]
    }
  }
  return $lines
}

# M7: a power and ground pair every 10.8 um, 0.544 um wide, over tiles and spine alike; the
# top's vertical signals keep nine tracks in ten
set m7_width 0.544
set m7_pitch 10.8

# Strap pieces: net, layer, rectangle in um
set pieces {}

# A strap of one kind along one axis, cut where it crosses an island
proc add_strap {layer axis centre width kind} {
  global pieces islands island_gap die_width die_height
  set half [expr {$width / 2.0}]
  set length [expr {$axis eq "V" ? $die_height : $die_width}]
  if {$centre - $half < 0 || $centre + $half > ($axis eq "V" ? $die_width : $die_height)} {
    return
  }
  set cuts {}
  if {$kind in {P B}} {
    foreach island $islands {
      lassign $island x0 y0 x1 y1
      if {$axis eq "V" && $centre >= $x0 && $centre <= $x1} {
        lappend cuts [list $y0 $y1]
      } elseif {$axis eq "H" && $centre >= $y0 && $centre <= $y1} {
        lappend cuts [list $x0 $x1]
      }
    }
  }
  if {$kind eq "B" && [llength $cuts] > 1} {
    set cuts [list [list [tcl::mathfunc::min {*}[lmap cut $cuts { lindex $cut 0 }]] [tcl::mathfunc::max {*}[lmap cut $cuts { lindex $cut 1 }]]]]
  }
  set kind [expr {$kind eq "G" ? "G" : "P"}]
  set spans {}
  set from 0.0
  foreach cut [lsort -real -index 0 $cuts] {
    lassign $cut low high
    lappend spans [list [expr {$kind eq "P" ? "VDD" : "VSS"}] $from [expr {$low - $island_gap / 2.0}]]
    lappend spans [list VDD_SW [expr {$low + $island_gap / 2.0}] [expr {$high - $island_gap / 2.0}]]
    set from [expr {$high + $island_gap / 2.0}]
  }
  lappend spans [list [expr {$kind eq "P" ? "VDD" : "VSS"}] $from $length]
  foreach span $spans {
    lassign $span net low high
    if {$high - $low < 1.0} {
      continue
    }
    if {$axis eq "V"} {
      lappend pieces [list $net $layer [expr {$centre - $half}] $low [expr {$centre + $half}] $high]
    } else {
      lappend pieces [list $net $layer $low [expr {$centre - $half}] $high [expr {$centre + $half}]]
    }
  }
}

foreach line [strap_lines $bump_xs $bump_pitch $die_width $under_pad $between $quarter] {
  add_strap M9 V [lindex $line 0] $wide_width [lindex $line 1]
}
foreach line [strap_lines $bump_ys $bump_pitch $die_height $under_pad $between $quarter] {
  add_strap M8 H [lindex $line 0] $wide_width [lindex $line 1]
}
for {set centre [expr {$m7_pitch / 4.0}]} {$centre < $die_width} {set centre [expr {$centre + $m7_pitch}]} {
  add_strap M7 V $centre $m7_width P
  add_strap M7 V [expr {$centre + $m7_pitch / 2.0}] $m7_width G
}

# Pieces join where they overlap on neighbouring layers; a piece that reaches no bump would
# float, so it is dropped
proc overlaps {a b} {
  lassign $a net_a layer_a ax0 ay0 ax1 ay1
  lassign $b net_b layer_b bx0 by0 bx1 by1
  return [expr {$net_a eq $net_b && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set parent {}
for {set index 0} {$index < [llength $pieces]} {incr index} {
  lappend parent $index
}
proc find_root {index} {
  global parent
  while {[lindex $parent $index] != $index} {
    set index [lindex $parent $index]
  }
  return $index
}
set by_layer [dict create M7 {} M8 {} M9 {}]
for {set index 0} {$index < [llength $pieces]} {incr index} {
  dict lappend by_layer [lindex [lindex $pieces $index] 1] $index
}
foreach {lower upper} {M7 M8 M8 M9} {
  foreach a [dict get $by_layer $lower] {
    foreach b [dict get $by_layer $upper] {
      if {[overlaps [lindex $pieces $a] [lindex $pieces $b]]} {
        lset parent [find_root $a] [find_root $b]
      }
    }
  }
}

# Source points: on each M9 piece of the pad's net under the footprint, four along it
set sources [dict create VDD {} VDD_SW {} VSS {}]
set fed {}
set bump_rows {}
foreach bump $bumps {
  lassign $bump net x y
  set points 0
  foreach index [dict get $by_layer M9] {
    lassign [lindex $pieces $index] piece_net layer x0 y0 x1 y1
    set centre [expr {($x0 + $x1) / 2.0}]
    if {$piece_net ne $net || abs($centre - $x) > $half_pad} {
      continue
    }
    foreach offset {-6.0 -2.0 2.0 6.0} {
      set at [expr {$y + $offset}]
      if {$at > $y0 && $at < $y1} {
        dict lappend sources $net [list M9 [format %.3f $centre] [format %.3f $at]]
        incr points
        lappend fed [find_root $index]
      }
    }
  }
  if {$points == 0} {
    error "pdn: the $net bump at $x $y lands on no strap of its net"
  }
  lappend bump_rows [list $net $x $y $points]
}

set kept {}
set dropped 0
for {set index 0} {$index < [llength $pieces]} {incr index} {
  if {[find_root $index] in $fed} {
    lappend kept [lindex $pieces $index]
  } else {
    incr dropped
  }
}

# Draw the kept pieces as special wires
proc supply_net {name type} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
  return $net
}

set wires [dict create]
foreach {name type} {VDD POWER VDD_SW POWER VSS GROUND} {
  dict set wires $name [odb::dbSWire_create [supply_net $name $type] ROUTED]
}
foreach piece $kept {
  lassign $piece net layer x0 y0 x1 y1
  odb::dbSBox_create [dict get $wires $net] [$tech findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] STRIPE
}
puts "pdn: [llength $kept] mesh pieces on M7 to M9, $dropped floating pieces dropped"

# ============================================================================
# Supply pins at the bumps
# ============================================================================
# A pin on each M9 piece under a pad, the pad's own net only
foreach {name type} {VDD POWER VDD_SW POWER VSS GROUND} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial
  dict set bterms $name $bterm
}
set layer_m9 [$tech findLayer M9]
foreach bump $bumps {
  lassign $bump net x y
  foreach piece $kept {
    lassign $piece piece_net layer x0 y0 x1 y1
    if {$layer ne "M9" || $piece_net ne $net || abs(($x0 + $x1) / 2.0 - $x) > $half_pad} {
      continue
    }
    set low [expr {max($y0, $y - $half_pad)}]
    set high [expr {min($y1, $y + $half_pad)}]
    if {$high <= $low} {
      continue
    }
    set pin [odb::dbBPin_create [dict get $bterms $net]]
    odb::dbBox_create $pin $layer_m9 [dbu $x0] [dbu $low] [dbu $x1] [dbu $high]
    $pin setPlacementStatus FIRM
  }
}

# ============================================================================
# Grid below M7 and the vias
# ============================================================================
# Rails on M1 and M2, straps on M5 and M6 at 5.4 um as in the tile. At 10.8 um the dispatch
# path's dense west end dropped 2.80% on VDD and 3.13% on VSS against 1.9%; taking M5, M6 and
# their vias as ideal left 1.04%, the rails and their stacks 1.43%, and the straps at 5.4 um 1.64%
# and 1.84% (run 03, ir, and trials on its layout). M6 then gives 12% of the spine's tracks to power
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# M6 to the M7 mesh: cuts 78 nm apart, as V6 spacing needs on this kit
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# Tile supply pins (M6) to the M7 mesh above them, each on its own net. The halo ends the top's
# M5 and M6 straps 1 um short of each tile's north and south edges, where all its signal pins sit
# and where the rows end too (2_floorplan.tcl): with straps up to the edge, an M5 strap ran 8 nm
# beside the tiles' M5 input pins (u_tile4/wr_slot_i[32] at x 11.57 um) and the router left 124
# spacing and end-of-line markers at the north row's pins (6_route.drc.rpt, y 141.6 um, all on M4
# and M5). No halo on the west and east edges, which hold no pin: there it left M6 stubs whose
# ends an M7 strap overlapped by 10 nm, and 22 M6 to M7 vias could not be built (3_pdn.failed_vias.rpt,
# x 197.36 um). No cell sits within 1 um of a tile, so nothing there draws current from the straps.
define_pdn_grid -macro -name tiles -cells {^vagos_tile$} -voltage_domains CORE -halo {0 1.0 0 1.0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# The mesh pieces drawn above, joined layer to layer; M8 to M9 cuts 114 nm apart for the deck
define_pdn_grid -existing -name mesh
add_pdn_connect -grid mesh -layers {M7 M8}
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114

# Reports of an earlier run would stand if this one finds nothing
foreach old [glob -nocomplain [file join $reports 3_pdn.*]] {
  file delete $old
}

pdngen -failed_via_report [file join $reports 3_pdn.failed_vias.rpt]

# The mesh grid meets each crossing twice and keeps one via of each pair ("Overlapping"); any
# other kind of failure is a fault
if {[file exists [file join $reports 3_pdn.failed_vias.rpt]]} {
  set kinds [dict create]
  set channel [open [file join $reports 3_pdn.failed_vias.rpt] r]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^violation type: (\S+)} $line -> kind]} {
      dict incr kinds $kind
    }
  }
  close $channel
  puts "pdn: vias not made, by kind: $kinds"
  if {[llength [lsearch -all -inline -not [dict keys $kinds] Overlapping]]} {
    error "pdn: vias failed other than as duplicates: $kinds"
  }
}

# ============================================================================
# Checks and bump files
# ============================================================================
foreach net {VDD VDD_SW VSS} {
  check_power_grid -net $net -error_file [file join $reports 3_pdn.$net.grid.rpt]
}

# Bump map of the hand-off: net, centre, source points
set channel [open [file join $reports 3_pdn.bumps.rpt] w]
puts $channel [format "# bump lattice %.1f um, pad %.1f um, offset %.3f %.3f, parity %d" $bump_pitch $pad_size $offset_x $offset_y $parity]
puts $channel [format "%-7s %9s %9s %6s" net x_um y_um points]
foreach row $bump_rows {
  puts $channel [format "%-7s %9.3f %9.3f %6d" {*}$row]
}
set counts [dict create VDD 0 VDD_SW 0 VSS 0]
foreach row $bump_rows {
  dict incr counts [lindex $row 0]
}
puts $channel "# bumps $counts"
close $channel
puts [exec cat [file join $reports 3_pdn.bumps.rpt]]

# Sources for the sign-off drop analysis, a configuration fragment
set channel [open [file join [flow_env BUILD] vagos_disp.bumps.toml] w]
set rule "# [string repeat = 76]"
puts $channel $rule
puts $channel "# vagos_disp.bumps.toml"
puts $channel "# Bump feed points, generated by flow/vagos_disp/3_pdn.tcl"
puts $channel $rule
puts $channel "# Points on the M9 straps under each 16 um pad footprint, the pad's own net only."
puts $channel "# Written from the floorplan by make vagos_disp-pdn; not to be edited by hand."
puts $channel ""
puts $channel "\[power.sources\]"
foreach net {VDD VDD_SW VSS} {
  puts $channel "$net = \["
  foreach point [dict get $sources $net] {
    lassign $point layer x y
    puts $channel "  \[\"$layer\", $x, $y\],"
  }
  puts $channel "\]"
}
close $channel

# ============================================================================
# Checkpoint
# ============================================================================
save_stage 3_pdn
