# ============================================================================
# 2_floorplan.tcl
# Tile outline, pins, scan swap and taps
# ============================================================================
source flow/common/flow.tcl
source flow/common/scan_swap.tcl

read_views
read_verilog [file join [flow_env BUILD] 1_synth.v]
link_design vagos_tile
read_sdc [flow_env SDC]

set block [ord::get_db_block]

# ============================================================================
# Outline
# ============================================================================
lassign [cell_area] synth_cells synth_area

# Cells and taps over the core at the routed DEF, the specification's target
set utilisation 0.68

# Routed cells and taps over the synthesised area (scan cells, port buffers, clock tree, repair, taps):
# 3,046 to 3,109 um2 for 2,499 um2 at the 5 ps hold margin (7_final.size.rpt and 2_floorplan.log of
# trials at 1.225 and 1.25, which gave 69.07% and 66.32%; the synthesised area is read here, before
# the scan swap). 1.24 gave 67.77%
set growth 1.24

# Long side along the spine. 1.66 gives a tile of about 87 x 53 um, which with 10 um
# channels keeps the die at 2:1 around the 78 um spine that the top's wire count across
# the column boundaries asks (top reports/1_spine_wires.rpt, 1,420 wires at column 0|1)
set aspect 1.66

# Four rows of margin: pins stand clear of the rails and straps
set margin 1.08

set site_width 0.054
set row_height 0.27
set core_area [expr {$synth_area * $growth / $utilisation}]

# Even row count, so both outer rails are VSS and the mirrored copies match
set rows [expr {2 * int(round(sqrt($core_area / $aspect) / $row_height / 2.0))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source [flow_env KIT_TRACKS]

puts [format "floorplan: %d cells, %.1f um2 synthesised, core %.3f x %.3f um, die %.3f x %.3f um" \
  $synth_cells $synth_area $core_width $core_height $die_width $die_height]

# ============================================================================
# Scan cells
# ============================================================================
scan_swap -scan_enable scan_en

# ============================================================================
# Pins
# ============================================================================
# Tile frame R0: the spine lies north, the die edge south (north row placed MX)
set issue_pins {}
set spine_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} {
    continue
  }
  if {[string match iss_* $name]} {
    lappend issue_pins $name
  } else {
    lappend spine_pins $name
  }
}

set_io_pin_constraint -pin_names $issue_pins -region bottom:*
set_io_pin_constraint -pin_names $spine_pins -region top:*

# Clock pin at the middle of the spine edge, where the top's column tap ends
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2.0}] $die_height] -force_to_die_boundary

# M5 pins on both edges; the corners stay free for the top's channel wires
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# ============================================================================
# Taps
# ============================================================================
# Taps 50 um apart in a row, offset by 25 um row to row: no cell beyond 25 um of one, under the kit's 30 um
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# ============================================================================
# Checkpoint
# ============================================================================
report_size [file join [flow_env BUILD] reports 2_floorplan.size.rpt] floorplan
save_stage 2_floorplan
