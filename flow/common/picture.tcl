# ============================================================================
# picture.tcl
# Layout picture of a placed or routed DEF
# ============================================================================
# Environment: KIT_LEFS, DEF (layout), IMAGE (PNG out), IMAGE_WIDTH (pixels)

foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Cells, straps and pins: the M1 and M2 rails would cover the cells, and at the top the
# M7 to M9 mesh would cover the spine; HIDE_LAYERS names more layers to leave out
set hidden {M1 M2}
if {[info exists ::env(HIDE_LAYERS)]} {
  lappend hidden {*}$::env(HIDE_LAYERS)
}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE)
