# ============================================================================
# 5_abstract.tcl
# Early tile views: LEF and one Liberty corner
# ============================================================================
# Environment: CORNER (SS, TT or FF) and its LIBS; ABSTRACT (folder); LEF_OUT (1 writes the LEF)
source flow/common/flow.tcl

set corner [flow_env CORNER]
set folder [flow_env ABSTRACT]
file mkdir $folder

# One corner a run: with several loaded, every view takes the slow clock-to-output
read_views 0
read_db [file join [flow_env BUILD] 4_place.odb]

# The clock port's driving cell would count into every arc, so the view's SDC has none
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

read_sdc $sdc
source [flow_env KIT_RC]
estimate_parasitics -placement

# ============================================================================
# Liberty
# ============================================================================
set name vagos_tile_[string tolower $corner]
write_timing_model -library_name $name -cell_name vagos_tile [file join $folder $name.lib]

# ============================================================================
# LEF
# ============================================================================
# M1 to M6 are the tile's own: the early abstract closes them over the whole outline
if {[info exists ::env(LEF_OUT)] && $::env(LEF_OUT)} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers [file join $folder vagos_tile.lef]
}
