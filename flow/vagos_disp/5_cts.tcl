# ============================================================================
# 5_cts.tcl
# Top clock: corner trunk, H-tree, column taps, leaf trees
# ============================================================================
# Environment: CORNERS slow fast, LIBS_SLOW and LIBS_FAST with the tile's views last
source flow/common/flow.tcl
source flow/common/clock_report.tcl

open_stage [file join [flow_env BUILD] 4_place.odb]
set block [ord::get_db_block]
set reports [file join [flow_env BUILD] reports]

proc dbu {value} {
  return [expr {int(round($value * [[ord::get_db_tech] getDbUnitsPerMicron]))}]
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Centre of a pin or a box, in um
proc box_centre {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A clock buffer NAME_buffer centred at x y, driven from net input; returns its output net NAME.
# A netlist may not give a net and an instance one name, so the two differ
proc clock_cell {name master input x y} {
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create [ord::get_db_block] $cell ${name}_buffer]
  $inst setLocation [dbu [expr {$x - [um [$cell getWidth]] / 2}]] [dbu [expr {$y - [um [$cell getHeight]] / 2}]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create [ord::get_db_block] $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Mean of the early and late clock arrival at a pin, at one corner, in ps
proc clock_arrival {pin corner {clock core_clk}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    error "cts: no $clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ============================================================================
# Geometry from the placed tiles and the clock pin
# ============================================================================
# Tile clock pins face the spine at each tile's centre: column c's pair shares one x
set tile_pins [dict create]
foreach queue {0 1 2 3 4 5 6 7} {
  set tile [$block findInst u_tile$queue]
  dict set tile_pins $queue [box_centre [[$tile findITerm clk] getBBox]]
}
set south_edge [um [[[$block findInst u_tile0] getBBox] yMax]]
set north_edge [um [[[$block findInst u_tile4] getBBox] yMin]]
set spine_y [expr {($south_edge + $north_edge) / 2.0}]

# H-tree along the spine centre: centre, one branch point a half, one tap a column
set taps [lmap column {0 1 2 3} { lindex [dict get $tile_pins $column] 0 }]
set west_x [expr {([lindex $taps 0] + [lindex $taps 1]) / 2.0}]
set east_x [expr {([lindex $taps 2] + [lindex $taps 3]) / 2.0}]
set centre_x [expr {($west_x + $east_x) / 2.0}]

set clk_port [$block findBTerm clk]
lassign [box_centre [$clk_port getBBox]] port_x port_y
set die_width [um [[$block getDieArea] xMax]]
puts [format "cts: clock pin %.1f %.1f, spine centre line %.2f, taps %s" $port_x $port_y $spine_y \
  [join [lmap x $taps { format %.1f $x }]]]

# ============================================================================
# Registers and clock gates of core_clk
# ============================================================================
set clk_net [$clk_port getNet]
set gates {}
set registers {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^u_icg(\d)\.} [$inst getName] -> queue]} {
    dict set gates $queue $iterm
  } elseif {[[$inst getMaster] isSequential]} {
    lappend registers $iterm
  } else {
    error "cts: core_clk reaches [$inst getName]/[[$iterm getMTerm] getName], neither a register nor a tile clock gate"
  }
}
if {[lsort -integer [dict keys $gates]] ne {0 1 2 3 4 5 6 7}} {
  error "cts: tile clock gates found: [dict keys $gates]"
}

# ============================================================================
# Trunk: corner pin up the east strip, then west along the spine
# ============================================================================
# BUFx16f repeaters 75 um apart: 31 to 45 ps a stage and edges of 17 to 39 ps at SS (5_cts.trunk.rpt)
set trunk_buffer BUFx16f_ASAP7_75t_L
set repeater_pitch 75.0

# The strip between the east tiles and the die edge carries the rise; the spine centre line the run west
set strip_x [expr {min($port_x, $die_width - 4.0)}]
set rise [expr {$spine_y - 2.0}]
set run [expr {$strip_x - $centre_x}]
set stages [expr {int(ceil(($rise + $run) / $repeater_pitch))}]
set pitch [expr {($rise + $run) / $stages}]

set trunk_nets {}
set net $clk_net
for {set stage 0} {$stage <= $stages} {incr stage} {
  set along [expr {$stage * $pitch}]
  if {$along <= $rise} {
    set point [list $strip_x [expr {2.0 + $along}]]
  } else {
    set point [list [expr {$strip_x - ($along - $rise)}] $spine_y]
  }
  set net [clock_cell clk_trunk_$stage $trunk_buffer $net {*}$point]
  lappend trunk_nets clk_trunk_$stage
}
set centre_net $net

# ============================================================================
# H-tree to the four column taps
# ============================================================================
# Every tap is the same two buffers and 145 um of wire from the centre
set branch [dict create]
foreach side {west east} x [list $west_x $east_x] {
  dict set branch $side [clock_cell clk_branch_$side $trunk_buffer $centre_net $x $spine_y]
  lappend trunk_nets clk_branch_$side
}
set tap_nets [dict create]
foreach column {0 1 2 3} {
  set side [expr {$column < 2 ? "west" : "east"}]
  dict set tap_nets $column [clock_cell clk_tap_$column $trunk_buffer [dict get $branch $side] [lindex $taps $column] $spine_y]
  lappend trunk_nets clk_tap_$column
}

# ============================================================================
# Column taps: the two tile clock gates and the root of the top's leaves
# ============================================================================
# Each tile gate sits at its tile's clock pin, so all eight gate-to-tile wires are alike.
# ICGx3: an ICGx1 left an 85 ps edge at u_tile0/clk on the first trial tree, ICGx3 36 ps
# (5_cts.trunk.rpt), and the tile's own insertion grows with that edge by its Liberty table
set gate_cell [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
dict for {queue iterm} $gates {
  set inst [$iterm getInst]
  lassign [dict get $tile_pins $queue] pin_x pin_y
  set gate_y [expr {$queue < 4 ? $pin_y + 1.6 : $pin_y - 1.6}]
  $inst swapMaster $gate_cell
  $inst setLocation [dbu [expr {$pin_x - [um [$gate_cell getWidth]] / 2}]] [dbu [expr {$gate_y - [um [$gate_cell getHeight]] / 2}]]
  $iterm disconnect
  $iterm connect [dict get $tap_nets [expr {$queue % 4}]]
}

# Registers join the leaf tree of the nearest column by x
set leaf_nets [dict create]
set leaf_registers [dict create]
foreach column {0 1 2 3} {
  dict set leaf_nets $column [clock_cell clk_leaf_$column BUFx12f_ASAP7_75t_L [dict get $tap_nets $column] \
    [lindex $taps $column] [expr {$spine_y + 2.0}]]
  dict set leaf_registers $column {}
}
foreach iterm $registers {
  set inst [$iterm getInst]
  set x [lindex [box_centre [$inst getBBox]] 0]
  set nearest 0
  foreach column {1 2 3} {
    if {abs($x - [lindex $taps $column]) < abs($x - [lindex $taps $nearest])} {
      set nearest $column
    }
  }
  $iterm disconnect
  $iterm connect [dict get $leaf_nets $nearest]
  dict lappend leaf_registers $nearest [$inst getName]
}
dict for {column names} $leaf_registers {
  puts "cts: column $column leaf registers [llength $names]"
}

detailed_placement

# Trunk, taps, leaf roots and gates stay where they stand
set fixed_cells [lmap net [concat $trunk_nets [lmap column {0 1 2 3} { string cat clk_leaf_ $column }]] { string cat $net _buffer }]
dict for {queue iterm} $gates {
  lappend fixed_cells [[$iterm getInst] getName]
}
foreach name $fixed_cells {
  [$block findInst $name] setPlacementStatus FIRM
}

# Trunk and H-tree on M6 (east-west) and M7 (north-south); the taps also reach down to the gates
# on M5. Double width and spacing against the spine's crosstalk and resistance
create_ndr -name clock_trunk -width *2 -spacing *2
foreach name [concat [list [$clk_net getName]] $trunk_nets] {
  assign_ndr -ndr clock_trunk -net $name
  set_net_routing -layers [expr {[string match clk_tap_* $name] ? "M5-M7" : "M6-M7"}] [get_nets $name]
}

# ============================================================================
# Leaf trees of the four columns, and the register port's own tree
# ============================================================================
# Only the nets below the taps are built: the trunk, the taps and the gates stay as placed.
# Clock wires valued as M5, where the leaf trees route
set_wire_rc -clock -layer M5

set rp_net [[$block findBTerm rp_clk] getNet]
set rp_registers [lmap iterm [$rp_net getITerms] { [$iterm getInst] getName }]
set leaf_trees [concat [lmap column {0 1 2 3} { string cat clk_leaf_ $column }] [list [$rp_net getName]]]

# The leaf skew bound keeps each column's port registers well inside sign-off's 30 ps window
clock_tree_synthesis \
  -clk_nets $leaf_trees \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 20

report_cts -out_file [file join $reports 5_cts.tree.rpt]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Leaf delay to the tiles' insertion
# ============================================================================
# A tile's registers see its clock pin's arrival plus the tile's own tree, which its Liberty view
# gives as the least and greatest clock tree path against the edge at the pin. The top's leaves
# wait for the midpoint, so that tile and top registers balance.
proc liberty_table {text kind} {
  set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
  if {![regexp $pattern $text -> template values]} {
    error "cts: no $kind clock tree path in the tile's Liberty view"
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
  if {![regexp $pattern $text -> index]} {
    error "cts: no template $template in the tile's Liberty view"
  }
  return [list [split $index ,] [split $values ,]]
}

proc table_at {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set tile_liberty [lsearch -inline -glob [flow_env LIBS_SLOW] *vagos_tile*.lib]
if {$tile_liberty eq ""} {
  error "cts: no tile Liberty view in LIBS_SLOW"
}
set channel [open $tile_liberty r]
set liberty_text [read $channel]
close $channel
set shortest [liberty_table $liberty_text min]
set longest [liberty_table $liberty_text max]

# Balance at SS, where the insertion limit binds; the fast corner is reported beside it
set corner slow
proc tile_arrivals {corner} {
  global shortest longest
  set arrivals [dict create]
  foreach queue {0 1 2 3 4 5 6 7} {
    set pin [get_pins u_tile$queue/clk]
    set slew [get_property $pin slew_max_rise]
    set inside [expr {([table_at $shortest $slew] + [table_at $longest $slew]) / 2.0}]
    dict set arrivals $queue [list [clock_arrival $pin $corner] $inside $slew]
  }
  return $arrivals
}

proc leaf_mean {names corner {clock core_clk}} {
  return [mean [lmap name $names { clock_arrival [get_pins $name/CLK] $corner $clock }]]
}

set tiles [tile_arrivals $corner]
set target [mean [lmap {queue row} $tiles { expr {[lindex $row 0] + [lindex $row 1]} }]]
puts [format "cts: tile registers' mean arrival at SS %.1f ps" $target]

# LVT buffers in a chain before a tree's root, added while its registers stay early by more than
# half a stage; then the last one takes the size, LVT or RVT, that lands nearest the target. The
# chain alone left column 3 7.2 ps early, and LVT sizes alone moved it too little (5_cts.balance.rpt)
proc delay_chain {name loads location names clock target} {
  set delay_cell BUFx4_ASAP7_75t_L
  set trim_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}
  set corner slow
  set before [leaf_mean $names $corner $clock]
  set now $before
  set cells {}
  set stage 0.0
  while {$target - $now > $stage / 2.0 && [llength $cells] < 24} {
    set inst [insert_buffer -buffer_cell $delay_cell -load_pins $loads -location $location \
      -buffer_name clk_delay_buffer_$name -net_name clk_delay_$name]
    lappend cells [get_full_name $inst]
    estimate_parasitics -placement
    set last $now
    set now [leaf_mean $names $corner $clock]
    set stage [expr {$now - $last}]
  }
  if {[llength $cells]} {
    set last_cell [lindex $cells end]
    set best [list [expr {abs($target - $now)}] $delay_cell]
    foreach cell $trim_cells {
      replace_cell $last_cell $cell
      estimate_parasitics -placement
      set trial [leaf_mean $names $corner $clock]
      if {abs($target - $trial) < [lindex $best 0]} {
        set best [list [expr {abs($target - $trial)}] $cell]
      }
    }
    replace_cell $last_cell [lindex $best 1]
    estimate_parasitics -placement
    set now [leaf_mean $names $corner $clock]
  }
  return [list $before $cells $now]
}

set delay_cells {}
set balance_rows {}
dict for {column names} $leaf_registers {
  lassign [delay_chain $column [get_pins clk_leaf_${column}_buffer/A] \
    [list [lindex $taps $column] [expr {$spine_y - 2.0}]] $names core_clk $target] before cells now
  lappend delay_cells {*}$cells
  lappend balance_rows [list $column [llength $names] $before [llength $cells] $now]
}

# In shift both clocks come from the tester together, and the shift constraints time the reset pin
# on both: with the register port's tree at 92 ps and core_clk's at 252 ps (TT), rst_n to core_clk
# registers missed hold by 149 ps at sign-off (run 02, shift/TT/hold.rpt). The register port's tree
# waits for the same target, at its pin on the south edge
set rp_loads [lmap iterm [[[$block findBTerm rp_clk] getNet] getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
lassign [box_centre [[$block findBTerm rp_clk] getBBox]] rp_x rp_y
lassign [delay_chain register_port [get_pins $rp_loads] [list $rp_x [expr {$rp_y + 2.0}]] \
  $rp_registers rp_clk $target] before cells now
lappend delay_cells {*}$cells
lappend balance_rows [list rp_clk [llength $rp_registers] $before [llength $cells] $now]
detailed_placement

# Repair keeps to the built structure: trunk, taps, gates, delays and leaf roots as they are
set_dont_touch [get_cells [concat $fixed_cells $delay_cells]]
set_dont_touch [get_nets [concat [list [$clk_net getName]] $trunk_nets]]

# Stage by stage along the trunk to the tiles' clock pins
set channel [open [file join $reports 5_cts.trunk.rpt] w]
puts $channel [format "%-22s %10s %10s %9s" pin slow_ps fast_ps slew_ps]
set stage_pins [lmap name $trunk_nets { string cat $name _buffer/Y }]
foreach queue {0 1 2 3 4 5 6 7} {
  lappend stage_pins [get_full_name [get_pins -of_objects [get_cells [[[dict get $gates $queue] getInst] getName]] -filter "direction == output"]]
  lappend stage_pins u_tile$queue/clk
}
foreach name $stage_pins {
  set pin [get_pins $name]
  puts $channel [format "%-22s %10.1f %10.1f %9.1f" $name [clock_arrival $pin slow] [clock_arrival $pin fast] \
    [get_property $pin slew_max_rise]]
}
close $channel

set channel [open [file join $reports 5_cts.balance.rpt] w]
puts $channel [format "%-8s %7s %9s %9s %9s" tile pin_ps inside_ps slew_ps regs_ps]
dict for {queue row} $tiles {
  lassign $row arrival inside slew
  puts $channel [format "%-8s %7.1f %9.1f %9.1f %9.1f" u_tile$queue $arrival $inside $slew [expr {$arrival + $inside}]]
}
puts $channel [format "%-8s %7s %9s %9s %9s" column leaves before_ps delays after_ps]
foreach row $balance_rows {
  puts $channel [format "%-8s %7d %9.1f %9d %9.1f" {*}$row]
}
puts $channel [format "target_ps %.1f (SS)" $target]
close $channel
puts [exec cat [file join $reports 5_cts.balance.rpt]]

# ============================================================================
# Port budgets on the built tree
# ============================================================================
# The budgets count from the mean register arrival, which only the built tree gives
set ::clock_tree_built 1
read_sdc [flow_env SDC]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port registers against the top's mean (sign-off's window: 30 ps)
report_clock_spread [file join $reports 5_cts.latency.rpt] core_clk {
  slot_fifo    u_dispatch.u_fifo.slot_q*
  fifo_valid   u_dispatch.u_fifo.valid_q*
  stall        u_dispatch.stall_q*
  tag_e0       u_tag_e0.*
  free_count   u_dispatch.u_credit.free_q*
}
report_clock_spread [file join $reports 5_cts.latency_rp.rpt] rp_clk {
  register_port u_rp_front.*
}

# ============================================================================
# Test-control broadcast on the upper layers
# ============================================================================
# scan_en reaches the clamp control of every east tile output, north and south, and the eight
# tiles' scan_en pins, from one pin in the middle of the south edge. Its paths within 20 ps of
# failing take M6 and M7, which the buffers that repair adds behind them keep: on the trial tree the
# path to iss_op_o[713] went from -39.4 to +21.7 ps by that alone (5_cts.broadcast.rpt)
set broadcast {}
foreach path [find_timing_paths -path_delay max -from [get_ports scan_en] -slack_max 20 \
  -group_path_count 2000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] ne "output"} {
      continue
    }
    if {[get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      continue
    }

    # The clamps' own short nets to the output buffers and pins stay as they are
    if {![get_property $pin is_port] && [string match u_clamp* [get_full_name [$pin instance]]]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {[llength [get_ports -quiet -of_objects $net]] && [get_full_name $net] ne "scan_en"} {
      continue
    }
    lappend broadcast [get_full_name $net]
  }
}
set broadcast [lsort -unique $broadcast]
if {[llength $broadcast]} {
  set_net_routing -layers M6-M7 [get_nets $broadcast]
}
set channel [open [file join $reports 5_cts.broadcast.rpt] w]
puts $channel "# scan_en nets on M6-M7: [llength $broadcast]"
puts $channel [join $broadcast "\n"]
close $channel
estimate_parasitics -placement

# ============================================================================
# Repair, setup at the slow corner and hold at the fast one
# ============================================================================
# The top's cells take 13% of the core, so area is cheap: at the default price (1.2% of area for
# 1% of period) repair stopped at -61 ps, at 20% only scan_en's paths missed (trials, 5_cts.timing.rpt)
set_opt_config -area_per_period 20

# High effort took the worst of those from -41.7 to -31.4 ps at the same price, for 2 minutes more
set_effort high

# Hold margin as at the tile: flat timing reads hold 4 to 6 ps worse than the views
repair_timing -setup -hold -hold_margin 10
detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
report_corners_to [file join $reports 5_cts.timing.rpt]
report_clock_skew -digits 1 > [file join $reports 5_cts.skew.rpt]
report_clock_latency -digits 1 >> [file join $reports 5_cts.skew.rpt]
report_size [file join $reports 5_cts.size.rpt] cts

# ============================================================================
# Checkpoint
# ============================================================================
save_stage 5_cts
