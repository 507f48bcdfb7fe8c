# ============================================================================
# endpoints.tcl
# Timed endpoints of one level under one set of constraints, for the
# comparison of the flow's SDC with sign-off's func SDC (design review DR-6)
# ============================================================================
# Environment:
#   LEVEL     vagos_tile or vagos_disp (the top is linked flat with its tiles)
#   SDC       one or more SDC files, read in order
#   OUT       TSV written: one row an endpoint, its name and timed (1) or not (0)
#   NETLISTS  netlists, tile first
#   THREADS   timer threads
# Slow-corner Liberty of every flavour; netlists only, ideal wires: the question is which
# endpoints have a setup check, not their slack.

proc need {path what} {
  if {![file exists $path]} {
    error "endpoints: no $what at $path"
  }
}

foreach name {LEVEL SDC OUT NETLISTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "endpoints: $name is not set"
  }
}
set level $::env(LEVEL)
set out $::env(OUT)
file delete $out

if {[info exists ::env(THREADS)]} {
  sta::set_thread_count $::env(THREADS)
}

# Timing groups on output ports in the kit's SIMPLE files, harmless
suppress_msg 1212

set kit_lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach file [list \
    asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib \
    asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz] {
    need $kit_lib_dir/$file "Liberty"
    read_liberty $kit_lib_dir/$file
  }
}

foreach netlist $::env(NETLISTS) {
  need $netlist "netlist"
  read_verilog $netlist
}
link_design $level

# The port budgets' helper measures the mean arrival only once the tree is built
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  need $sdc "SDC"
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Every register data, enable and scan pin and every output: timed when it has a finite setup slack
set channel [open $out.part w]
set count 0
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set slack [get_property $pin slack_max]
  set timed [expr {$slack ne "" && $slack ne "INF" && abs($slack) < 1e20}]
  puts $channel "[get_full_name $pin]\t$timed"
  incr count
}
close $channel
if {$count == 0} {
  error "endpoints: no endpoint found in $level"
}
file rename -force $out.part $out
puts "endpoints: $count endpoints of $level written to $out"
