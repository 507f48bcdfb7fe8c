# ============================================================================
# 7_views.tcl
# Routed tile views: LEF and one Liberty corner
# ============================================================================
# Environment: CORNER (SS, TT or FF) and its LIBS; ABSTRACT (folder); LEF_OUT (1 writes the LEF);
#              KIT_RCX (extraction rules)
source flow/common/flow.tcl

set corner [flow_env CORNER]
set folder [flow_env ABSTRACT]
file mkdir $folder

# One corner a session: with several loaded, every view takes the slow clock-to-output
# The clock port's driving cell would count into every arc, so the views' SDC has none
set sdc [file join $folder vagos_tile.views.sdc]
set original [open [flow_env SDC] r]
set copy [open $sdc w]
foreach line [split [read $original] "\n"] {
  if {![string match "set_driving_cell*" [string trimleft $line]]} {
    puts $copy $line
  }
}
close $original
close $copy

# Budgets from the mean arrival of the routed, extracted tree
set spef [file join [flow_env BUILD] views_[string tolower $corner].spef]
open_routed_stage [file join [flow_env BUILD] final.odb] $spef [flow_env KIT_RCX] $sdc

# ============================================================================
# Liberty
# ============================================================================
set name vagos_tile_[string tolower $corner]
write_timing_model -library_name $name -cell_name vagos_tile [file join $folder $name.lib]

# ============================================================================
# LEF
# ============================================================================
# M1 to M6 are the tile's own, closed over the outline; pins and supply straps stay open
if {[info exists ::env(LEF_OUT)] && $::env(LEF_OUT)} {
  write_abstract_lef -bloat_occupied_layers [file join $folder vagos_tile.lef]
}
