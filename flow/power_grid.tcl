# ============================================================================
# power_grid.tcl  Supply nets, rails, straps and macro connections
# ============================================================================

source flow/common.tcl
load_design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

connect_supplies

set_voltage_domain -name CORE -power vccd1 -ground vssd1

# ----------------------------------------------------------------------------
# Trunk track
# ----------------------------------------------------------------------------

# The core clock trunk runs east-west on one met5 track in the logic strip.
# The met5 straps of both nets alternate every half pitch, and are offset so
# that this track lies midway between two of them.
set macro_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_top [expr {max($macro_top, [um [[$inst getBBox] yMax]])}]
    }
}
set met5       [[ord::get_db_tech] findLayer met5]
set track_step [um [$met5 getPitch]]
set track_base [um [$met5 getOffset]]
set trunk_y    [expr {$track_base + round(($macro_top + $::env(PDN_TRUNK_HEIGHT) - $track_base) / $track_step) * $track_step}]

set core_y0    [um [[$block getCoreArea] yMin]]
set half_pitch [expr {$::env(PDN_M5_PITCH) / 2.0}]
set m5_offset  [expr {fmod($trunk_y - $core_y0 - $half_pitch / 2.0, $half_pitch)}]
while {$m5_offset < $::env(PDN_M5_WIDTH)} {
    set m5_offset [expr {$m5_offset + $half_pitch}]
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(PDN_M4_WIDTH) -pitch $::env(PDN_M4_PITCH) \
    -offset [expr {$::env(PDN_M4_PITCH) / 2.0}]
# The met5 straps are the block's supply pins, and run to the block's edge,
# where the chip's straps meet them.
add_pdn_stripe -grid core -layer met5 -width $::env(PDN_M5_WIDTH) -pitch $::env(PDN_M5_PITCH) \
    -offset $m5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The met5 straps run across every SRAM and drop onto the vertical met4 bars
# of its supply ring.
define_pdn_grid -name sram -macro -default -voltage_domains CORE \
    -halo $::env(PDN_MACRO_HALO) -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The trunk track must stay clear of every met5 strap by one spacing.
set clearance [expr {[um [$met5 getSpacing]] + [um [$met5 getWidth]] / 2.0}]
set nearest 1e9
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne $met5} continue
            set y0 [um [$wire yMin]]
            set y1 [um [$wire yMax]]
            set gap [expr {$trunk_y < $y0 ? $y0 - $trunk_y : ($trunk_y > $y1 ? $trunk_y - $y1 : -1)}]
            set nearest [expr {min($nearest, $gap)}]
        }
    }
}
if {$nearest < $clearance} {
    error "the trunk track at y $trunk_y um is [format %.2f $nearest] um from a met5 strap"
}

foreach net {vccd1 vssd1} {
    check_power_grid -net $net
}

set lines {}
lappend lines [format "%-24s %10.2f um" "trunk track" $trunk_y]
lappend lines [format "%-24s %10.2f um" "trunk to nearest strap" $nearest]
lappend lines [format "%-24s %10.2f um" "met5 strap offset" $m5_offset]
write_report power_grid.txt [join $lines \n]

save_design
