# ============================================================================
# upf.tcl
# Hand-off UPF of vagos_disp: supplies, domains, power states, the clamps and their control
# ============================================================================
# Environment: KIT_LEFS, TILE_LEF, LIBS (kit Liberty, the tile's last), NETLIST (the hand-off's
#              top netlist), SOURCE (the project's UPF), OUT (UPF to write)
# The project's UPF names the clamp control clamp_iso, the RTL's net, which synthesis and the tree
# of buffers that drives the 420 clamps leave under other names. The chip's UPF must name a net
# of the netlist it ships, so this script traces the clamps' control back to its root in that
# netlist and writes the root into the isolation strategy.
proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "upf: environment variable $name is not set"
  }
  return $::env($name)
}

foreach lef [concat [need KIT_LEFS] [need TILE_LEF]] {
  read_lef $lef
}
foreach liberty [need LIBS] {
  read_liberty $liberty
}
read_verilog [need NETLIST]
link_design vagos_disp
set block [ord::get_db_block]

# ============================================================================
# The clamps: every east tile output reaches one AND2 at its A pin
# ============================================================================
# Timing repair put buffers on some of these nets, on VDD ahead of the clamp; they are counted and
# named in the UPF's comment, since their inputs float while VDD_SW is off
proc only_load {net from} {
  set loads {}
  if {$net ne "NULL"} {
    foreach load [$net getITerms] {
      if {$load ne $from && [$load getIoType] eq "INPUT"} {
        lappend loads $load
      }
    }
  }
  return $loads
}

set east {u_tile2 u_tile3 u_tile6 u_tile7}
set clamps {}
set clamp_cells {}
set buffered {}
set swapped 0
foreach name $east {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "vagos_tile"} {
    error "upf: $name is not a vagos_tile in [need NETLIST]"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set from $iterm
    set buffers {}
    while 1 {
      set loads [only_load [$from getNet] $from]
      set load [lindex $loads 0]
      if {[llength $loads] != 1} {
        error "upf: $name/[[$iterm getMTerm] getName] reaches [llength $loads] loads, one clamp expected"
      }
      set master [[[$load getInst] getMaster] getName]
      if {[string match BUFx*_ASAP7_75t_* $master] || [string match HB*_ASAP7_75t_* $master]} {
        lappend buffers [[$load getInst] getName]
        set from [[$load getInst] findITerm Y]
        continue
      }
      break
    }
    # The RTL puts data at A; repair may swap an AND2's inputs, so the control is the other pin
    set data_pin [[$load getMTerm] getName]
    # Repair also renamed some (remap*): the single root of their controls below identifies them
    if {![string match AND2x*_ASAP7_75t_* $master] || $data_pin ni {A B}} {
      error "upf: $name/[[$iterm getMTerm] getName] reaches [[$load getInst] getName] ($master/$data_pin), a clamp expected"
    }
    if {[llength $buffers]} {
      lappend buffered "$name/[[$iterm getMTerm] getName] [llength $buffers]"
    }
    if {$data_pin eq "B"} {
      incr swapped
    }
    lappend clamps [list [$load getInst] [expr {$data_pin eq "A" ? "B" : "A"}]]
    dict set clamp_cells $master 1
  }
}
puts "upf: [llength $clamps] clamps ($swapped with data at B), [llength $buffered] outputs buffered ahead of their clamp, cells [dict keys $clamp_cells]"

# ============================================================================
# Their control: up from each clamp's B pin through buffers and inverters to one root
# ============================================================================
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

set roots [dict create]
foreach entry $clamps {
  lassign $entry clamp control_pin
  set net [[$clamp findITerm $control_pin] getNet]
  set inversions 0
  while 1 {
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set master [[[$source getInst] getMaster] getName]
    if {[string match BUFx*_ASAP7_75t_* $master] || [string match HB*_ASAP7_75t_* $master]} {
      set net [[[$source getInst] findITerm A] getNet]
    } elseif {[string match INVx*_ASAP7_75t_* $master]} {
      set net [[[$source getInst] findITerm A] getNet]
      incr inversions
    } else {
      break
    }
  }
  dict lappend roots "[$net getName] [expr {$inversions % 2}]" [$clamp getName]
}
if {[dict size $roots] != 1} {
  error "upf: the clamps' control has [dict size $roots] roots: [dict keys $roots]"
}
lassign [lindex [dict keys $roots] 0] control parity
set root_driver [driver [$block findNet $control]]
set root_cell [[[$root_driver getInst] getMaster] getName]
set root_inst [[$root_driver getInst] getName]

# The root's fan-in must reach the sequencer's iso flop and scan_en, as the RTL has it
proc fanin {net depth} {
  set found {}
  if {$depth == 0 || $net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    lappend found port:[$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    lappend found [$inst getName]
    if {[[$inst getMaster] isSequential]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
        lappend found {*}[fanin [$input getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}
set cone [fanin [$block findNet $control] 8]
if {[lsearch -glob $cone {u_pwr_seq.iso_q*}] < 0 || "port:scan_en" ni $cone} {
  error "upf: the clamps' control $control does not reach both the iso flop and scan_en: $cone"
}

# An AND2 clamp holds 0 while its control pin is 0: that pin is the inverse of isolation, so an even number of
# inversions from the root means isolation when the root is low
set sense [expr {$parity == 0 ? "low" : "high"}]
puts "upf: control $control (driven by $root_inst, $root_cell), isolation when $sense"

# ============================================================================
# UPF
# ============================================================================
set source [open [need SOURCE] r]
set text [read $source]
close $source
foreach word {create_supply_port create_supply_net create_power_domain add_port_state create_pst set_isolation} {
  if {![string match "*$word*" $text]} {
    error "upf: [need SOURCE] has no $word"
  }
}

set out [open [need OUT] w]
puts $out "# [string repeat = 76]"
puts $out "# vagos_disp.upf"
puts $out "# Power intent of vagos_disp for the chip, on the hand-off netlist vagos_disp.v"
puts $out "# [string repeat = 76]"
puts $out "# Generated by flow/handoff/upf.tcl from [need SOURCE] and [need NETLIST]; not to be edited"
puts $out "# by hand. Supplies, domains and power states are the project's UPF as written. The isolation"
puts $out "# strategy names the clamps' control as the netlist has it."
puts $out ""
puts $out "# [string repeat = 76]"
puts $out "# Supplies"
puts $out "# [string repeat = 76]"
puts $out "create_supply_port VDD"
puts $out "create_supply_port VDD_SW"
puts $out "create_supply_port VSS"
puts $out ""
puts $out "create_supply_net VDD"
puts $out "create_supply_net VDD_SW"
puts $out "create_supply_net VSS"
puts $out ""
puts $out "connect_supply_net VDD    -ports VDD"
puts $out "connect_supply_net VDD_SW -ports VDD_SW"
puts $out "connect_supply_net VSS    -ports VSS"
puts $out ""
puts $out "# [string repeat = 76]"
puts $out "# Domains"
puts $out "# [string repeat = 76]"
puts $out "# Always on: the top's own cells, the west tiles, clamps, sequencer and tile clock gates"
puts $out "create_power_domain PD_TOP -elements {.}"
puts $out "set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS"
puts $out ""
puts $out "# Switched off the die by the chip's power controller: the east tiles"
puts $out "create_power_domain PD_SW -elements {[join $east { }]}"
puts $out "set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS"
puts $out ""
puts $out "# [string repeat = 76]"
puts $out "# Power states"
puts $out "# [string repeat = 76]"
puts $out "# Both supplies 0.70 V when on; VDD_SW is removed only while PWR_STAT.off = 1"
puts $out "add_port_state VDD    -state {ON 0.70}"
puts $out "add_port_state VDD_SW -state {ON 0.70} -state {OFF off}"
puts $out "add_port_state VSS    -state {ON 0.00}"
puts $out ""
puts $out "create_pst vagos_disp_pst -supplies {VDD VDD_SW VSS}"
puts $out "add_pst_state run -pst vagos_disp_pst -state {ON ON ON}"
puts $out "add_pst_state off -pst vagos_disp_pst -state {ON OFF ON}"
puts $out ""
puts $out "# [string repeat = 76]"
puts $out "# Isolation"
puts $out "# [string repeat = 76]"
puts $out "# The clamps are in the netlist already: one AND2 a PD_SW output ([llength $clamps] of them), in PD_TOP on VDD,"
puts $out "# data at A and the control at B ($swapped with the two swapped by timing repair), so an output is held"
puts $out "# at 0 while the control pin is 0. The control is the"
puts $out "# sequencer's iso flop (u_pwr_seq.iso_q) AND NOT scan_en: scan shift opens the clamps. Its root"
puts $out "# net $control is driven by $root_inst ($root_cell) and reaches the"
puts $out "# clamps through a buffer tree; isolation is on while the root is $sense."
puts $out "# [llength $buffered] of the outputs reach their clamp through buffers on VDD that timing repair added"
puts $out "# ahead of the clamp; their inputs float while VDD_SW is off:"
foreach entry $buffered {
  puts $out "#   [lindex $entry 0]: [lindex $entry 1] buffer(s)"
}
puts $out "set_isolation iso_sw -domain PD_SW -applies_to outputs -clamp_value 0 -isolation_signal {$control} -isolation_sense $sense -location parent"
puts $out "use_interface_cell clamps -domain PD_SW -strategy iso_sw -lib_cells {[lsort [dict keys $clamp_cells]]}"
close $out
puts "upf: wrote [need OUT]"
