# ============================================================================
# trunk_picture.tcl  Core clock trunk and its taps on the routed layout
# ============================================================================

read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
foreach lef $::env(KIT_SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Clock nets alone are drawn; the trunk's arms and its cells (driver,
# repeater, pads, taps and regional gates) are highlighted.
select -type Net -name {clk_core_trunk_.*} -highlight 0
select -type Inst -name {u_mux_core\..*} -highlight 1
select -type Inst -name {u_gate_.*} -highlight 2

set picture [file normalize $::env(PICTURE)]
save_image -width 2400 \
    -display_option {Instances/Physical/* false} \
    -display_option {Instances/StdCells/* false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock true} \
    $picture
if {![file exists $picture]} {
    error "no picture was written"
}
