# ============================================================================
# 1_patch.tcl
# STALL_CNT patch on the release 1.0 top database
# ============================================================================
# Environment: START (1.0 final database), CONES (cones.py's lists), SCAN_IN (1.0 chain list),
#              CORNERS slow fast with the tile's views; KIT_RCX (extraction rules)
# Writes BUILD/1_patch.odb, BUILD/final.scan and BUILD/1_patch.touched (one net a line)
source flow/common/flow.tcl

set build [flow_env BUILD]
set reports [file join $build reports]
file mkdir $reports
set spef [file join $build 1_patch.spef]
set drc_report [file join $reports 1_patch.drc.rpt]

read_views 0
read_db [flow_env START]
set block [ord::get_db_block]

# Routing of the changes only, on 1.0's layers (6_route.tcl): the router keeps every net it is not told about
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set units [[ord::get_db_tech] getDbUnitsPerMicron]
source [flow_env CONES]

# Names as the database holds them: brackets escaped
proc db_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "eco1: no cell $name"
  }
  return $found
}

proc find_inst {name} {
  set found [[ord::get_db_block] findInst [db_name $name]]
  if {$found eq "NULL"} {
    error "eco1: no instance $name in the 1.0 database"
  }
  return $found
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: [$inst getName]/$pin is not connected"
  }
  return $net
}

# Nets open to timing repair in 2_repair (touched), and nets whose pins change, which are routed again
set touched [dict create]
set changed [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] 1
}
proc change {net} {
  global changed
  touch $net
  dict set changed [$net getName] 1
}

set added {}
proc add_inst {master_name name} {
  global added
  set inst [odb::dbInst_create [ord::get_db_block] [master $master_name] $name]
  if {$inst eq "NULL"} {
    error "eco1: cannot create $name"
  }
  lappend added $inst
  return $inst
}

# One gate with a new output net
proc gate {cell name inputs} {
  set inst [add_inst $cell $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [new_net ${name}_y]
  [$inst findITerm Y] connect $net
  return $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco1: cannot create net $name"
  }
  return $net
}

# ============================================================================
# Anchor: the register file's read-data flops, which the patch feeds
# ============================================================================
set anchor_x 0.0
set anchor_y 0.0
set read_flops {}
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [find_inst "u_regs.rdata_q\[$bit\]\$_DFFE_PP_"]
  lappend read_flops $flop
}
set near {}
foreach flop $read_flops {
  lassign [$flop getLocation] x y
  # Bits 14, 15 and 24 to 31 held 0 in 1.0 and sit by the south pins: the anchor follows the rest
  if {$y > 20 * $units} {
    lappend near $flop
    set anchor_x [expr {$anchor_x + $x}]
    set anchor_y [expr {$anchor_y + $y}]
  }
}
set anchor_x [expr {round($anchor_x / [llength $near])}]
set anchor_y [expr {round($anchor_y / [llength $near])}]
puts [format "eco1: anchor at %.1f %.1f um, from %d read-data flops" \
  [expr {double($anchor_x) / $units}] [expr {double($anchor_y) / $units}] [llength $near]]

# ============================================================================
# Cone inputs: 1.0 register outputs and ports, by register name
# ============================================================================
set net_of [dict create]
set new_registers [dict create]
foreach {name cell pins} $eco_registers {
  dict set new_registers $name 1
}
# The core reset, from the 1.0 net that the pipeline's reset flop takes, back through buffers and
# inverters to the synchroniser's mux: rst_n is 1 when out of reset, rst its inverse (one new inverter)
set reset_net [pin_net [find_inst "u_dispatch.pipe_rst_n_q\$_DFF_P_"] D]
set reset_high 1
while {1} {
  set driver ""
  foreach iterm [$reset_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    break
  }
  if {[string match INV* [[$driver getMaster] getName]]} {
    set reset_high [expr {!$reset_high}]
  }
  set reset_net [pin_net $driver A]
}
set reset_of [dict create]
proc reset_polarity {want} {
  global reset_of reset_net reset_high
  if {![dict exists $reset_of $want]} {
    if {($want eq "rst_n") == $reset_high} {
      dict set reset_of $want $reset_net
    } else {
      dict set reset_of $want [gate INVx2_ASAP7_75t_R eco1_core_$want [list A $reset_net]]
    }
    change $reset_net
  }
  return [dict get $reset_of $want]
}
puts "eco1: core reset from [$reset_net getName], [expr {$reset_high ? "1" : "0"}] out of reset"

foreach {net source} $eco_inputs {
  lassign $source kind name pin
  if {$kind eq "reset"} {
    dict set net_of $net [reset_polarity $name]
  } elseif {$kind eq "port"} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
      error "eco1: no port $net"
    }
    dict set net_of $net [$bterm getNet]
    change [$bterm getNet]
  } elseif {![dict exists $new_registers $name]} {
    set driver [pin_net [find_inst $name] $pin]
    dict set net_of $net $driver
    change $driver
  }
}

# ============================================================================
# New registers: scan flops from the start, as the 1.0 flow swaps them
# ============================================================================
set counter_flops {}
set register_pins [dict create]
foreach {name cell pins} $eco_registers {
  dict set register_pins $name $pins
  if {![string match DFFHQN* $cell]} {
    error "eco1: register $name is a $cell, not a DFFHQN flop"
  }
  set inst [add_inst SDFHx1_ASAP7_75t_R [db_name $name]]
  lappend counter_flops $inst
  set output [dict get $pins QN]
  if {![dict exists $net_of $output]} {
    dict set net_of $output [new_net eco1_[string map {\[ _ \] _ . _ $ _} $name]_qn]
  }
  [$inst findITerm QN] connect [dict get $net_of $output]
}

# ============================================================================
# Cone cells, with the nets of the patched synthesis under new names
# ============================================================================
foreach {name cell pins} $eco_cells {
  set inst [add_inst $cell eco1_[string map {\[ _ \] _ . _ $ _} $name]]
  foreach {pin net} $pins {
    if {![dict exists $net_of $net]} {
      dict set net_of $net [new_net eco1_n[string map {\[ _ \] _ . _ $ _} $net]]
    }
    [$inst findITerm $pin] connect [dict get $net_of $net]
  }
}
foreach inst $counter_flops {name cell pins} $eco_registers {
  [$inst findITerm D] connect [dict get $net_of [dict get $pins D]]
}

# ============================================================================
# Read data: each rdata_q D takes OR (read of 0x4B AND count bit)
# ============================================================================
# In 1.0 every field decodes to an address other than 0x4B, so the old D is 0 whenever the new term is 1,
# and the OR leaves every other access as it was. Flops have QN only: an address bit that is 0 in 0x4B
# has QN = 1. read = core reset off, request synchronised, not yet done, not a write, address 0x4B.
# The reset term is needed since the old D is 0 in reset while the request flops may still be set
set address_qn {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend address_qn [pin_net [find_inst "u_rp_front.addr_q\[$bit\]\$_DFFE_PP_"] QN]
}
set request_qn [pin_net [find_inst "u_regs.u_req_sync.sync_q\$_SDFF_PP0_"] QN]
set done_qn [pin_net [find_inst "u_regs.done_q\$_SDFFE_PP0P_"] QN]
set write_qn [pin_net [find_inst "u_rp_front.we_q\$_DFFE_PP_"] QN]
foreach net [list {*}$address_qn $request_qn $done_qn $write_qn] {
  change $net
}


# 0x4B = 0100_1011: bits 7 5 4 2 are 0, bits 6 3 1 0 are 1
set zeros [gate AND4x1_ASAP7_75t_R eco1_read_zeros \
  [list A [lindex $address_qn 7] B [lindex $address_qn 5] C [lindex $address_qn 4] D [lindex $address_qn 2]]]
set ones_n [gate OR4x1_ASAP7_75t_R eco1_read_ones_n \
  [list A [lindex $address_qn 6] B [lindex $address_qn 3] C [lindex $address_qn 1] D [lindex $address_qn 0]]]
set held [gate AND3x1_ASAP7_75t_R eco1_read_held [list A $done_qn B $write_qn C $zeros]]
set in_reset [reset_polarity rst]
set fresh [gate NOR3x1_ASAP7_75t_R eco1_read_fresh [list A $request_qn B $ones_n C $in_reset]]
set read_n [gate NAND2x1_ASAP7_75t_R eco1_read_n [list A $held B $fresh]]

set bit 0
foreach flop $read_flops {
  # The segments are one packed vector: count bit b is segment_q[b]
  set count_flop "u_regs.u_stall_cnt.segment_q\[$bit\]\$_DFFE_PP_"
  set count_qn [dict get $net_of [dict get [dict get $register_pins $count_flop] QN]]
  set old_d [pin_net $flop D]
  change $old_d
  set select [gate NOR2x1_ASAP7_75t_R eco1_read_select_$bit [list A $read_n B $count_qn]]
  # LVT: the gate ends 1.0's read path, which had 28 ps of setup slack in the flow (7_final.timing.rpt)
  set d [gate OR2x2_ASAP7_75t_L eco1_read_data_$bit [list A $old_d B $select]]
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $d
  incr bit
}

# ============================================================================
# Placement: new cells into free sites beside the register file, no other cell moved
# ============================================================================
# Fill is taken out only inside windows round the anchor, where the counter goes, and round each
# read-data flop, where its two read gates go; filler_placement refills their gaps after routing
set window_um 30
set read_window_um 6
set windows [list [list [expr {$anchor_x - $window_um * $units}] [expr {$anchor_y - $window_um * $units}] \
                        [expr {$anchor_x + $window_um * $units}] [expr {$anchor_y + $window_um * $units}]]]
foreach flop $read_flops {
  lassign [$flop getLocation] x y
  lappend windows [list [expr {$x - $read_window_um * $units}] [expr {$y - $read_window_um * $units}] \
                        [expr {$x + $read_window_um * $units}] [expr {$y + $read_window_um * $units}]]
}
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach box $windows {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}
puts "eco1: $fill_removed fill cells taken out of [llength $windows] windows"

# Every cell of 1.0 is locked while the new ones are legalised, then set back as it was
set status [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} {
    continue
  }
  dict set status $inst [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
# The read gates start at their flop, since the old D path has little slack to spare; the rest at the anchor
foreach inst $added {
  $inst setLocation $anchor_x $anchor_y
  $inst setPlacementStatus PLACED
}
set bit 0
foreach flop $read_flops {
  lassign [$flop getLocation] x y
  foreach name [list eco1_read_select_$bit eco1_read_data_$bit] {
    [$block findInst $name] setLocation $x $y
  }
  incr bit
}
detailed_placement -max_displacement [list [expr {2 * $window_um}] [expr {2 * $window_um}]]
dict for {inst was} $status {
  $inst setPlacementStatus $was
}
check_placement -verbose

set moved 0
foreach inst $added {
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $anchor_x) + abs($y - $anchor_y)) / double($units)}]
  if {$distance > $moved} {
    set moved $distance
  }
}
puts [format "eco1: %d cells placed, farthest %.1f um from the anchor" [llength $added] $moved]

# ============================================================================
# Clock: the new flops join the nearest small core_clk leaves
# ============================================================================
# A leaf with few sinks near the anchor takes up to 12 new flops, so that no leaf's load and latency
# move much; the sinks of every leaf that gains a load count as touched (design review, ECO-4)
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match "clknet_leaf_*_clk_leaf_*" [$net getName]]} {
    continue
  }
  set sinks 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  if {$driver eq "" || $sinks >= 20} {
    continue
  }
  lassign [$driver getLocation] x y
  if {abs($x - $anchor_x) + abs($y - $anchor_y) > 60 * $units} {
    continue
  }
  lappend leaves [list $net $x $y $sinks 0]
}
if {[llength $leaves] < 3} {
  error "eco1: [llength $leaves] small core_clk leaves near the anchor, 3 needed for 34 flops"
}

set clock_table [list [format "%-36s %-32s %6s" flop leaf um]]
foreach inst $counter_flops {
  lassign [$inst getLocation] x y
  set best -1
  set best_distance 0
  for {set index 0} {$index < [llength $leaves]} {incr index} {
    lassign [lindex $leaves $index] net leaf_x leaf_y sinks taken
    if {$taken >= 12} {
      continue
    }
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  lassign [lindex $leaves $best] net leaf_x leaf_y sinks taken
  lset leaves $best 4 [expr {$taken + 1}]
  [$inst findITerm CLK] connect $net
  change $net
  lappend clock_table [format "%-36s %-32s %6.1f" [$inst getName] [$net getName] [expr {$best_distance / double($units)}]]
}
set channel [open [file join $reports 1_patch.clock.rpt] w]
puts $channel [join $clock_table "\n"]
puts $channel ""
foreach leaf $leaves {
  lassign $leaf net x y sinks taken
  puts $channel [format "%-32s %3d sinks in 1.0, %3d added" [$net getName] $sinks $taken]
}
close $channel

# Sinks of the leaves that gained a load: their data and output nets count as touched
foreach leaf $leaves {
  lassign $leaf net x y sinks taken
  if {$taken == 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    foreach pin [[$iterm getInst] getITerms] {
      if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} {
        touch [$pin getNet]
      }
    }
  }
}

# ============================================================================
# Scan: the new flops go into the core_clk chain of the read-data flops, beside the anchor
# ============================================================================
set channel [open [flow_env SCAN_IN] r]
set chain_lines [split [string trim [read $channel]] "\n"]
close $channel

# Chain of rdata_q[4] (a core_clk chain on VDD); the link cut is the one whose flop lies nearest the anchor
set chain ""
# Lines hold the database's names, brackets escaped: split, not read as Tcl lists
foreach line $chain_lines {
  lassign [split $line " "] port name
  if {$name eq [db_name "u_regs.rdata_q\[4\]\$_DFFE_PP_"]} {
    set chain $port
  }
}
if {$chain eq ""} {
  error "eco1: u_regs.rdata_q\[4\] is on no chain of [flow_env SCAN_IN]"
}
set members {}
foreach line $chain_lines {
  lassign [split $line " "] port name
  if {$port eq $chain} {
    lappend members $name
  }
}
set cut -1
set cut_distance 0
for {set index 0} {$index < [llength $members] - 1} {incr index} {
  lassign [[find_inst [string map {\\ {}} [lindex $members $index]]] getLocation] x y
  set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
  if {$cut < 0 || $distance < $cut_distance} {
    set cut $index
    set cut_distance $distance
  }
}
set before [find_inst [string map {\\ {}} [lindex $members $cut]]]
set after [find_inst [string map {\\ {}} [lindex $members [expr {$cut + 1}]]]]

# New flops in rows, snaking, from the cut
set ordered [lsort -command {apply {{a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  if {$ay != $by} {
    return [expr {$ay < $by ? -1 : 1}]
  }
  return [expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}]
}}} $counter_flops]

set scan_enable [pin_net $before SE]
set link [pin_net $after SI]
change $link
change $scan_enable
[$after findITerm SI] disconnect
foreach inst $ordered {
  [$inst findITerm SI] connect $link
  [$inst findITerm SE] connect $scan_enable
  set link [pin_net $inst QN]
}
[$after findITerm SI] connect $link

# The chain list for the scan flush, with the new flops after the cut
set channel [open [file join $build final.scan] w]
set index 0
foreach line $chain_lines {
  puts $channel $line
  lassign [split $line " "] port name
  if {$port eq $chain} {
    if {$index == $cut} {
      foreach inst $ordered {
        puts $channel "$chain [$inst getName]"
      }
    }
    incr index
  }
}
close $channel
puts [format "eco1: %d flops on %s after %s, %.1f um from the anchor" \
  [llength $ordered] $chain [$before getName] [expr {$cut_distance / double($units)}]]

# ============================================================================
# Supplies, incremental routing
# ============================================================================
global_connect

# New nets and every net whose pins changed lose their wires and are routed again
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      change [$iterm getNet]
    }
  }
}
set rerouted 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco1: [dict size $changed] nets with new pins, $rerouted of them had wires"

global_route -end_incremental
detailed_route -output_drc $drc_report -verbose 1
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# ============================================================================
# Checks and checkpoint
# ============================================================================
detailed_route -check_only -output_drc $drc_report
set violations [drc_count $drc_report]
set faults [check_wiring]

set channel [open [file join $build 1_patch.touched] w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel
set channel [open [file join $build 1_patch.changed] w]
puts $channel [join [lsort [dict keys $changed]] "\n"]
close $channel

time_routed $spef [flow_env KIT_RCX]
report_corners_to [file join $reports 1_patch.timing.rpt]
report_size [file join $reports 1_patch.size.rpt] eco1_patch
save_stage 1_patch

if {$violations > 0 || $faults > 0} {
  error "eco1: $violations router and $faults wiring violations after the patch"
}

