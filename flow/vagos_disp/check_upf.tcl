# ============================================================================
# check_upf.tcl
# UPF read on the synthesised netlist, clamps traced
# ============================================================================
# Environment: KIT_LEFS, TILE_LEF, LIBS (SS Liberty, tile's last), NETLIST, UPF, REPORT

# ============================================================================
# Design
# ============================================================================
foreach lef [concat $::env(KIT_LEFS) $::env(TILE_LEF)] {
  read_lef $lef
}

foreach liberty $::env(LIBS) {
  read_liberty $liberty
}

read_verilog $::env(NETLIST)
link_design vagos_disp

set block [ord::get_db_block]

# ============================================================================
# Supply commands
# ============================================================================
# OpenROAD's read_upf implements domains, isolation and switches but no supply or power-state
# command, so these procs record their arguments and read_upf then runs the whole file.
set supply_commands {
  create_supply_port create_supply_net connect_supply_net set_domain_supply_net
  add_port_state create_pst add_pst_state
}

foreach command $supply_commands {
  if {[info commands $command] ne ""} {
    error "check_upf: $command is now built in; drop its record proc"
  }
  proc $command {args} "lappend ::upf_records(\[list $command\]) \$args"
}

read_upf -file $::env(UPF)

# ============================================================================
# Checks
# ============================================================================
set rows {}
set failed 0

proc check {name ok figure} {
  global rows failed
  lappend rows [list $name [expr {$ok ? "pass" : "FAIL"}] $figure]
  if {!$ok} {
    set failed 1
  }
}

proc records {command} {
  global upf_records
  if {[info exists upf_records($command)]} {
    return $upf_records($command)
  }
  return {}
}

# Supplies
set ports [lmap entry [records create_supply_port] { lindex $entry 0 }]
set nets  [lmap entry [records create_supply_net] { lindex $entry 0 }]
check "supply ports" [expr {[lsort $ports] eq {VDD VDD_SW VSS}}] $ports
check "supply nets"  [expr {[lsort $nets] eq {VDD VDD_SW VSS}}] $nets

set domain_supply {}
foreach entry [records set_domain_supply_net] {
  set domain [lindex $entry 0]
  dict set domain_supply $domain [dict get [lrange $entry 1 end] -primary_power_net]/[dict get [lrange $entry 1 end] -primary_ground_net]
}
check "PD_TOP supply" [expr {[dict exists $domain_supply PD_TOP] && [dict get $domain_supply PD_TOP] eq "VDD/VSS"}] [expr {[dict exists $domain_supply PD_TOP] ? [dict get $domain_supply PD_TOP] : "none"}]
check "PD_SW supply"  [expr {[dict exists $domain_supply PD_SW] && [dict get $domain_supply PD_SW] eq "VDD_SW/VSS"}] [expr {[dict exists $domain_supply PD_SW] ? [dict get $domain_supply PD_SW] : "none"}]

# Domains as read
set domains {}
foreach domain [$block getPowerDomains] {
  dict set domains [$domain getName] [$domain getElements]
}
check "domains" [expr {[lsort [dict keys $domains]] eq {PD_SW PD_TOP}}] [dict keys $domains]

set east {u_tile2 u_tile3 u_tile6 u_tile7}
set elements [expr {[dict exists $domains PD_SW] ? [dict get $domains PD_SW] : {}}]
check "PD_SW elements" [expr {[lsort $elements] eq $east}] $elements

foreach name $east {
  set inst [$block findInst $name]
  check "$name in netlist" [expr {$inst ne "NULL" && [[$inst getMaster] getName] eq "vagos_tile"}] [expr {$inst eq "NULL" ? "missing" : [[$inst getMaster] getName]}]
}

# Isolation strategy as read
set strategies [$block getIsolations]
check "isolation strategies" [expr {[llength $strategies] == 1}] [llength $strategies]
foreach strategy $strategies {
  set figure "[$strategy getName] on [[$strategy getPowerDomain] getName]: clamp [$strategy getClampValue], [$strategy getAppliesTo], [$strategy getLocation], signal [$strategy getIsolationSignal] [$strategy getIsolationSense]"
  set ok [expr {[[$strategy getPowerDomain] getName] eq "PD_SW" && [$strategy getClampValue] eq "0"
               && [$strategy getAppliesTo] eq "outputs" && [$strategy getLocation] eq "parent"
               && [$strategy getIsolationSense] eq "high"}]
  check "isolation iso_sw" $ok $figure
}

# Every east tile output drives exactly one clamp, at its A pin
set clamp_master AND2x2_ASAP7_75t_R
set controls {}
set outputs 0
set bad {}
foreach name $east {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    set loads {}
    if {$net ne "NULL"} {
      foreach load [$net getITerms] {
        if {$load ne $iterm} {
          lappend loads $load
        }
      }
    }
    set clamp [lindex $loads 0]
    if {[llength $loads] != 1 || [[[$clamp getInst] getMaster] getName] ne $clamp_master || [[$clamp getMTerm] getName] ne "A"} {
      lappend bad "$name/[[$iterm getMTerm] getName]"
      continue
    }
    set control [[[$clamp getInst] findITerm B] getNet]
    dict incr controls [$control getName]
  }
}
check "east outputs clamped" [expr {$outputs > 0 && [llength $bad] == 0}] "$outputs outputs, [llength $bad] not clamped [lrange $bad 0 3]"
check "clamp control nets" [expr {[dict size $controls] > 0}] "[dict size $controls] (a buffer tree)"

# West tiles pass straight on
set west_clamped 0
foreach name {u_tile0 u_tile1 u_tile4 u_tile5} {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[string match "u_clamp*" [[$load getInst] getName]]} {
        incr west_clamped
      }
    }
  }
}
check "west outputs unclamped" [expr {$west_clamped == 0}] $west_clamped

# The control's fan-in reaches the sequencer's iso flop and scan_en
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

set from_iso 0
set from_scan 0
dict for {name count} $controls {
  set cone [fanin [$block findNet $name] 8]
  if {[lsearch -glob $cone {u_pwr_seq.iso_q*}] >= 0} {
    incr from_iso
  }
  if {"port:scan_en" in $cone} {
    incr from_scan
  }
}
check "control from iso flop" [expr {$from_iso == [dict size $controls]}] "$from_iso of [dict size $controls] nets"
check "control from scan_en" [expr {$from_scan == [dict size $controls]}] "$from_scan of [dict size $controls] nets"

# ============================================================================
# Report
# ============================================================================
set report [open $::env(REPORT) w]
puts $report [format "%-26s %-5s %s" check result figure]
foreach row $rows {
  puts $report [format "%-26s %-5s %s" {*}$row]
}
puts $report "read_upf: $::env(UPF) on $::env(NETLIST), [llength [$block getInsts]] instances"
close $report
puts [exec cat $::env(REPORT)]

if {$failed} {
  error "check_upf: a check failed"
}
