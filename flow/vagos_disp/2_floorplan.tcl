# ============================================================================
# 2_floorplan.tcl
# Top outline, tiles in two rows, spine, pins by edge
# ============================================================================
source flow/common/flow.tcl

read_views
read_verilog [file join [flow_env BUILD] 1_synth.v]
link_design vagos_disp
read_sdc [flow_env SDC]

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set reports [file join [flow_env BUILD] reports]

# ============================================================================
# Tiles
# ============================================================================
# Queue q is u_tile<q>: column q mod 4 from the west, south row q0..q3, north row q4..q7
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_tile(\d)$} [$inst getName] -> queue]} {
    dict set tiles $queue $inst
  }
}
if {[lsort -integer [dict keys $tiles]] ne {0 1 2 3 4 5 6 7}} {
  error "floorplan: tiles found: [dict keys $tiles]; u_tile0 to u_tile7 expected"
}

set tile_master [[dict get $tiles 0] getMaster]
set tile_width [expr {[$tile_master getWidth] / double($units)}]
set tile_height [expr {[$tile_master getHeight] / double($units)}]

# ============================================================================
# Outline
# ============================================================================
# Strips: input buffers and pins west and east, clamps and issue buffers north and south
set west_strip 8.0
set east_strip 8.0
set south_strip 6.0
set north_strip 6.0

# Plain channels between tiles, the plan's 10 um against the limit of 12
set channel 10.0
set channel_limit 12.0

# The spine that the wires across the column boundaries need (spine_wires.py)
set spine_needed ""
set channel_in [open [file join $reports 1_spine_wires.rpt] r]
foreach line [split [read $channel_in] "\n"] {
  if {[regexp {^spine_um\s+([\d.]+)} $line -> value]} {
    set spine_needed $value
  }
}
close $channel_in
if {$spine_needed eq ""} {
  error "floorplan: no spine_um line in 1_spine_wires.rpt"
}

# Width from the tiles, height half of it: the outline is 2:1, and the tiles' shape sets the
# spine. Where that spine is short, the channels widen toward their limit: each um of channel
# adds 1.5 um of spine.
set site_width 0.054
set row_height 0.27
# The grid snaps below take up to 1.2 um of spine (0.65 from the column pitch, 0.54 from the rows):
# 0.8 um more channel gives it back
set wanted [expr {(2 * ($spine_needed + $south_strip + $north_strip + 2 * $tile_height) - $west_strip - $east_strip - 4 * $tile_width) / 3.0 + 0.8}]
set channel [expr {min($channel_limit, max($channel, $wanted))}]

# Tile origins on a 0.432 um grid (sites and M5 tracks both), so that the tiles' M5 pins sit on
# the top's tracks; the column pitch rounds down, so no channel passes its width
set grid 0.432
proc snap {value grid direction} {
  return [expr {$direction eq "up" ? ceil($value / $grid - 1e-9) * $grid : floor($value / $grid + 1e-9) * $grid}]
}
set column_pitch [snap [expr {$tile_width + $channel}] $grid down]
set columns {}
for {set column 0} {$column < 4} {incr column} {
  lappend columns [expr {[snap $west_strip $grid up] + $column * $column_pitch}]
}
set die_width [expr {[lindex $columns 3] + $tile_width + $east_strip}]
set die_width [expr {ceil($die_width / (2 * $site_width) - 1e-6) * 2 * $site_width}]
set die_height [expr {$die_width / 2.0}]

# Rows at 0.27 um from the core's edge, two rows in from the die
set margin [expr {2 * $row_height}]
set south_y [expr {$margin + [snap [expr {$south_strip - $margin}] $row_height up]}]
set north_y [expr {$margin + [snap [expr {$die_height - $north_strip - $tile_height - $margin}] $row_height down]}]
set spine [expr {$north_y - $south_y - $tile_height}]

# Tile shape of the same area that would give the spine needed at 2:1 with the plan's channels
set excess [expr {($spine_needed - ($west_strip + $east_strip + 3 * 10.0) / 2.0 + $south_strip + $north_strip) / 2.0}]
set area [expr {$tile_width * $tile_height}]
set fit_height [expr {(-$excess + sqrt($excess * $excess + 4 * $area)) / 2.0}]
set fit_width [expr {$area / $fit_height}]
set spine_status [expr {$spine >= $spine_needed ? "met" : "short"}]

# Two rows of margin inside the die keep the cells clear of the pins
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site asap7sc7p5t
source [flow_env KIT_TRACKS]

# ============================================================================
# Tile placement
# ============================================================================
# South row R0 and north row MX: issue pins face the die edge, all others the spine
dict for {queue inst} $tiles {
  set x [lindex $columns [expr {$queue % 4}]]
  if {$queue < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# Tile outlines as placed, in um
proc tile_box {inst} {
  set box [$inst getBBox]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($units)} }]
}

# Channels as placed, each against the limit
set widest 0.0
foreach row {{0 1 2 3} {4 5 6 7}} {
  foreach left [lrange $row 0 2] right [lrange $row 1 3] {
    set gap [expr {[lindex [tile_box [dict get $tiles $right]] 0] - [lindex [tile_box [dict get $tiles $left]] 2]}]
    set widest [expr {max($widest, $gap)}]
  }
}
if {$widest > $channel_limit} {
  error "floorplan: a channel of [format %.2f $widest] um, over the limit of $channel_limit um"
}

# No rows under the tiles; one um of halo keeps their pins free
cut_rows -halo_width_x 1.0 -halo_width_y 1.0

# ============================================================================
# Pins
# ============================================================================
# Column spans along the south and north edges
proc column_span {tiles queue} {
  lassign [tile_box [dict get $tiles $queue]] x0 y0 x1 y1
  return "[format %.2f $x0]-[format %.2f $x1]"
}

set west_pins {}
set east_pins {}
set south_pins [dict create]
set north_pins [dict create]
set register_pins {}
set test_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} {
    continue
  }
  set index -1
  regexp {\[(\d+)\]$} $name -> index
  switch -glob -- $name {
    disp_*     { lappend west_pins $name }
    res_*      { lappend east_pins $name }
    iss_op_o*  { set queue [expr {$index / 96}] }
    iss_valid* { set queue $index }
    rp_*       { lappend register_pins $name }
    scan_in* -
    scan_out*  {
      # Tile chains 3q+j under their tile's column, top chains with the dispatch (west) and
      # the register port (chain 31, east)
      if {$index < 24} {
        dict lappend south_pins [expr {($index / 3) % 4}] $name
      } elseif {$index == 31} {
        lappend register_pins $name
      } else {
        dict lappend south_pins 0 $name
      }
      continue
    }
    default    { lappend test_pins $name }
  }
  if {[string match iss_* $name]} {
    if {$queue < 4} {
      dict lappend south_pins $queue $name
    } else {
      dict lappend north_pins [expr {$queue % 4}] $name
    }
  }
}

set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
dict for {column names} $south_pins {
  set_io_pin_constraint -pin_names $names -region bottom:[column_span $tiles $column]
}
dict for {column names} $north_pins {
  set_io_pin_constraint -pin_names $names -region top:[column_span $tiles $column]
}

# Register port at the south-east, beside the sequencer and the register file's port side
set_io_pin_constraint -pin_names $register_pins -region bottom:[column_span $tiles 3]

# scan_en, test_mode and rst_n at the middle of the south edge, where their trees start
set middle [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names $test_pins -region bottom:[format %.2f [expr {$middle - 20}]]-[format %.2f [expr {$middle + 20}]]

# Core clock at the south-east corner, where the core's clock spine ends
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width - $east_strip / 2.0}] 0] -force_to_die_boundary

# M4 pins west and east, M5 pins north and south
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# ============================================================================
# Reports
# ============================================================================
set channel_out [open [file join $reports 2_floorplan.plan.rpt] w]
puts $channel_out [format "%-22s %.3f x %.3f" die_um $die_width $die_height]
puts $channel_out [format "%-22s %.3f x %.3f" tile_um $tile_width $tile_height]
puts $channel_out [format "%-22s %.1f" spine_um $spine]
puts $channel_out [format "%-22s %.1f" spine_needed_um $spine_needed]
puts $channel_out [format "%-22s %s" spine_status $spine_status]
puts $channel_out [format "%-22s %.1f x %.1f" tile_for_spine_um $fit_width $fit_height]
puts $channel_out [format "%-22s %.3f" channel_um [expr {$column_pitch - $tile_width}]]
puts $channel_out [format "%-22s %.2f" widest_channel_um $widest]
puts $channel_out [format "%-22s %.1f %.1f %.1f %.1f" strips_wens_um $west_strip $east_strip $north_strip $south_strip]
dict for {queue inst} $tiles {
  puts $channel_out [format "%-22s %s %s" [$inst getName] [join [lmap value [tile_box $inst] { format %.3f $value }]] [$inst getOrient]]
}
close $channel_out
puts [exec cat [file join $reports 2_floorplan.plan.rpt]]

report_size [file join $reports 2_floorplan.size.rpt] floorplan

# ============================================================================
# Checkpoint
# ============================================================================
save_stage 2_floorplan
