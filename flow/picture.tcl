# ============================================================================
# picture.tcl  Layout picture of a saved stage
# ============================================================================

read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
foreach lef $::env(KIT_SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Taps and supply wiring are hidden, so that cells, regions and blockages
# stand out.
set picture [file normalize $::env(PICTURE)]
save_image -width 2400 \
    -display_option {Instances/Physical/* false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Blockages true} \
    $picture
if {![file exists $picture]} {
    error "no picture was written"
}
