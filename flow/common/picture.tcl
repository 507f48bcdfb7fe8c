# ============================================================================
# picture.tcl
# Layout picture of a placed or routed DEF
# ============================================================================
# Environment: KIT_LEFS, DEF (layout), IMAGE (PNG out), IMAGE_WIDTH (pixels)

foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Cells, straps and pins: the M1 and M2 rails would cover the cells
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  $::env(IMAGE)
