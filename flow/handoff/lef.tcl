# ============================================================================
# lef.tcl
# Hand-off abstract of vagos_disp: outline, pins, blockages, bump pads
# ============================================================================
# Environment: ODB (final top database), BUMPS (bump map CSV), OUT (LEF to write), TILES (tile
#              outlines TSV to write)
# The database is read and changed in this session only; nothing is saved.
proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "lef: environment variable $name is not set"
  }
  return $::env($name)
}

read_db [need ODB]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
proc dbu {value} {
  return [expr {int(round($value * $::units))}]
}
proc um {value} {
  return [expr {$value / double($::units)}]
}

# ============================================================================
# Outline and tiles
# ============================================================================
set die [$block getDieArea]
set channel [open [need TILES] w]
puts $channel "name\tsupply\tx0_um\ty0_um\tx1_um\ty1_um"
puts $channel [format "die\t-\t%.3f\t%.3f\t%.3f\t%.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set east {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set supply [[[$inst findITerm VDD] getNet] getName]
  set box [$inst getBBox]
  set row [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  puts $channel [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$inst getName] $supply {*}$row]
  if {$supply eq "VDD_SW"} {
    lappend east $row
  }
}
close $channel
if {[llength $east] != 4} {
  error "lef: [llength $east] tiles on VDD_SW, 4 expected"
}

# ============================================================================
# Supply pins: one M9 pad a bump, its net's, in place of the strap pieces under it
# ============================================================================
# The chip lands its bumps on these pads; the straps under them stay in the layout
set bumps {}
set channel [open [need BUMPS] r]
gets $channel header
if {$header ne "bump,net,x_um,y_um,pad_um,layer,feed_points"} {
  error "lef: unexpected bump map header: $header"
}
while {[gets $channel line] >= 0} {
  lappend bumps [split $line ,]
}
close $channel

proc over {x y half box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x - $half >= $x0 - 1e-6 && $x + $half <= $x1 + 1e-6 && $y - $half >= $y0 - 1e-6 && $y + $half <= $y1 + 1e-6}]
}

set layer [$tech findLayer M9]
set pins [dict create VDD 0 VDD_SW 0 VSS 0]
foreach net {VDD VDD_SW VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    error "lef: no supply pin $net in the database"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
}
foreach bump $bumps {
  lassign $bump name net x y pad layer_name points
  if {$layer_name ne "M9"} {
    error "lef: bump $name on $layer_name, M9 expected"
  }
  set half [expr {$pad / 2.0}]
  # VDD_SW pads only over the east tiles, and no other power pad wholly over one
  set on_east 0
  foreach box $east {
    incr on_east [over $x $y $half $box]
  }
  if {$net eq "VDD_SW" && !$on_east} {
    error "lef: VDD_SW bump $name at $x $y is over no east tile"
  }
  if {$net eq "VDD" && $on_east} {
    error "lef: VDD bump $name at $x $y lies over an east tile"
  }
  set bpin [odb::dbBPin_create [$block findBTerm $net]]
  odb::dbBox_create $bpin $layer [dbu [expr {$x - $half}]] [dbu [expr {$y - $half}]] [dbu [expr {$x + $half}]] [dbu [expr {$y + $half}]]
  $bpin setPlacementStatus FIRM
  dict incr pins $net
}
puts "lef: supply pads $pins"

# ============================================================================
# Abstract
# ============================================================================
# Every layer in use is closed over the die, pins left open: the chip routes to the edge pins and
# lands bumps on the pads, and reaches nothing inside
write_abstract_lef -bloat_occupied_layers [need OUT]
puts "lef: wrote [need OUT]"
