# ============================================================================
# synth.tcl
# Synthesis of one level to a gate netlist
# ============================================================================
# Options: -level NAME -top MODULE -files "FILE|LIST.f .." -sdc FILE -out NETLIST
#          -libs "LIBERTY .." -lefs "LEF .." -reports DIR [-blackbox MODULE]..
#          [-sdc_dir DIR] [-dont_use "PATTERN .."] [-stages DIR] [-threads N]

# Options
set options [dict create \
  -level    "" \
  -top      "" \
  -files    "" \
  -sdc      "" \
  -out      "" \
  -libs     "" \
  -lefs     "" \
  -reports  "" \
  -blackbox {} \
  -sdc_dir  "" \
  -dont_use "" \
  -stages   "" \
  -threads  1]

foreach {key value} $argv {
  if {![dict exists $options $key]} {
    error "synth.tcl: unknown option $key"
  }
  if {$key eq "-blackbox"} {
    dict lappend options -blackbox $value
  } else {
    dict set options $key $value
  }
}

foreach key {-level -top -files -sdc -out -libs -reports} {
  if {[dict get $options $key] eq ""} {
    error "synth.tcl: $key is required"
  }
}

set level   [dict get $options -level]
set reports [dict get $options -reports]
file mkdir $reports

# A word ending in .f is a list of files, one a line
set sources {}
foreach word [dict get $options -files] {
  if {[string match *.f $word]} {
    set channel [open $word r]
    foreach line [split [read $channel] "\n"] {
      set line [string trim $line]
      if {$line eq "" || [string match #* $line]} {
        continue
      }
      lappend sources $line
    }
    close $channel
  } else {
    lappend sources $word
  }
}

# Threads pinned, as the make include gives them
set_thread_count [dict get $options -threads]

# ============================================================================
# Libraries
# ============================================================================
foreach liberty [dict get $options -libs] {
  read_liberty $liberty
}

foreach lef [dict get $options -lefs] {
  read_lef $lef
}

# Barred cells: the level's list, from the kit's make include
if {[dict get $options -dont_use] ne ""} {
  set_dont_use [dict get $options -dont_use]
}

# ============================================================================
# Sources
# ============================================================================
foreach module [dict get $options -blackbox] {
  read_rtl -blackbox $module
}

read_rtl -top [dict get $options -top] -ignore_assertions $sources

# Registers as written: the sign-off RTL check pairs them by name
set_register_policy keep
set_keep_registers

# A register stores its source's value, never the complement
set_design_rules -same_polarity

# ============================================================================
# Constraints and synthesis
# ============================================================================
if {[dict get $options -sdc_dir] ne ""} {
  read_sdc -read_dir [dict get $options -sdc_dir] [dict get $options -sdc]
} else {
  read_sdc [dict get $options -sdc]
}

if {[dict get $options -stages] ne ""} {
  synthesize -stages [dict get $options -stages]
} else {
  synthesize
}

# ============================================================================
# Results
# ============================================================================
write_netlist [dict get $options -out]

report_results > $reports/1_synth.results.rpt
report_cell_usage -flat > $reports/1_synth.cells.rpt
report_design_area > $reports/1_synth.area.rpt
report_checks -path_count 5 > $reports/1_synth.paths.rpt
report_wns > $reports/1_synth.wns.rpt
report_tns > $reports/1_synth.tns.rpt
report_estimate > $reports/1_synth.estimate.rpt

puts "synth.tcl: $level written to [dict get $options -out]"
