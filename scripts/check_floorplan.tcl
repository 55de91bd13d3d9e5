# ============================================================================
# check_floorplan.tcl  Placed design held to floorplan and scan targets
# ============================================================================

source flow/common.tcl

read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
foreach lef $::env(KIT_SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

# A test case edits the design here to show that the checks catch it.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

set failures {}
proc expect {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        lappend ::failures $message
        puts "FAIL  $message"
    }
}

set core    [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells, taps and macros over the core, as sign-off counts it: fill and
# decap cells, which only a routed layout holds, stay out. The floorplan is
# sized for the synthesized netlist; scan, taps and repair add to it.
proc is_filler {master} {
    return [expr {[$master getType] eq "CORE_SPACER" || [string match *decap* [$master getName]]}]
}

set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_filler $master]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
expect {$::env(FP_UTILIZATION) == 46} "the floorplan is sized for $::env(FP_UTILIZATION)% utilization, not 46%"
expect {$utilization >= 46 && $utilization <= $::env(CHECK_MAX_UTILIZATION)} \
    "utilization is [format %.1f $utilization]%, outside 46 to $::env(CHECK_MAX_UTILIZATION)%"
expect {abs(($core_x1 - $core_x0) / ($core_y1 - $core_y0) - 4.0) <= 0.5} \
    "the core's aspect ratio is [format %.2f [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]], not about 4:1"

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------

# One row along the south side, R0, in data-flow order, with the gaps, end
# channels and south channel of the floorplan.
set boxes {}
foreach wrapper $::env(FP_MACROS) {
    set macro [$block findInst $wrapper.u_sram]
    if {$macro eq "NULL"} {
        expect 0 "macro $wrapper.u_sram is missing"
        continue
    }
    set box [$macro getBBox]
    lappend boxes [list $wrapper [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    expect {[$macro getOrient] eq $::env(FP_MACRO_ORIENT)} "$wrapper is placed [$macro getOrient], not $::env(FP_MACRO_ORIENT)"
    expect {[$macro getPlacementStatus] in {FIRM LOCKED COVER}} "$wrapper is not fixed"
    expect {[um [$box yMin]] - $core_y0 >= $::env(FP_SOUTH_CHANNEL) - 0.01 && [um [$box yMin]] - $core_y0 <= $::env(FP_SOUTH_CHANNEL) + 10} \
        "$wrapper stands [format %.2f [expr {[um [$box yMin]] - $core_y0}]] um above the core's south edge"
}
foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
    set gap [expr {[lindex $east 1] - [lindex $west 3]}]
    expect {abs($gap - $::env(FP_MACRO_GAP)) <= 0.5} "the gap between [lindex $west 0] and [lindex $east 0] is [format %.2f $gap] um"
}
set west_channel [expr {[lindex $boxes 0 1] - $core_x0}]
set east_channel [expr {$core_x1 - [lindex $boxes end 3]}]
expect {$west_channel >= $::env(FP_END_CHANNEL) - 0.01} "the west end channel is [format %.2f $west_channel] um"
expect {$east_channel >= $::env(FP_END_CHANNEL) - 0.01} "the east end channel is [format %.2f $east_channel] um"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No cell in the end channels. The south channel keeps its rows for the
# core outline, under a soft blockage: no register may stand there, and
# other cells (ties and buffers at the macro pins, mostly) only thinly. Each
# channel has a placement blockage over it, soft in the south channel.
set macro_y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]]
set keepouts [list \
    "south channel" 1 [list $core_x0 $core_y0 $core_x1 [expr {$macro_y0 - 2.0}]] \
    "west channel"  0 [list $core_x0 $macro_y0 [lindex $boxes 0 1] [lindex $boxes 0 4]] \
    "east channel"  0 [list [lindex $boxes end 3] $macro_y0 $core_x1 [lindex $boxes end 4]]]
foreach {name soft keepout} $keepouts {
    lassign $keepout x0 y0 x1 y1
    set inside 0
    set registers 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [is_filler $master]} continue
        set box [$inst getBBox]
        if {[um [$box xMax]] > $x0 + 0.01 && [um [$box xMin]] < $x1 - 0.01
            && [um [$box yMax]] > $y0 + 0.01 && [um [$box yMin]] < $y1 - 0.01} {
            incr inside
            incr registers [is_register $inst]
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    if {$soft} {
        set density [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]
        expect {$registers == 0} "$registers registers stand in the $name"
        expect {$density <= $::env(CHECK_MAX_CHANNEL_DENSITY)} \
            "cells fill [format %.1f $density]% of the $name"
        set inside 0
    }
    expect {$inside == 0} "$inside cells stand in the $name"
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] == $soft && [um [$box xMin]] <= $x0 + 0.01 && [um [$box xMax]] >= $x1 - 0.01
            && [um [$box yMin]] <= $y0 + 0.01 && [um [$box yMax]] >= $y1 - 0.01} {
            set covered 1
        }
    }
    expect {$covered} "no placement blockage covers the $name"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each group on its edge and stretch, and no pin above met4.
set centre [expr {($core_x0 + $core_x1) / 2.0}]
set span   [expr {$::env(FP_CENTRE_SPAN) / 2.0 + 1}]
proc macro_x {wrapper side} {
    set box [[[ord::get_db_block] findInst $wrapper.u_sram] getBBox]
    return [um [expr {$side eq "x0" ? [$box xMin] : [$box xMax]}]]
}
set iw_x1  [expr {[macro_x [lindex $::env(FP_IW_SPAN) end] x1] + $::env(FP_MACRO_GAP) / 2.0}]
set pi_x0  [macro_x [lindex $::env(FP_PI_SPAN) 0] x0]
set pi_x1  [macro_x [lindex $::env(FP_PI_SPAN) end] x1]
set die_y1 [um [[$block getDieArea] yMax]]
set groups [list \
    {in_* clk_in rst_in_n}                              north $core_x0 $iw_x1 \
    {clk_core scan_clk test_mode scan_en rst_core_n}    north [expr {$centre - $span}] [expr {$centre + $span}] \
    {out_* clk_out rst_out_n}                           south $pi_x0 $pi_x1 \
    {scan_in* scan_out*}                                north $core_x0 $core_x1]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        expect 0 "pin $name is not placed"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    set edge [expr {$y > $die_y1 / 2 ? "north" : "south"}]
    set layer [[$box getTechLayer] getName]
    expect {$layer in {met1 met2 met3 met4}} "pin $name is on $layer"
    set placed 0
    foreach {patterns side x0 x1} $groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set placed 1
                expect {$edge eq $side && $x >= $x0 - 0.01 && $x <= $x1 + 0.01} \
                    "pin $name is on the $edge edge at x [format %.1f $x], not on the $side edge from [format %.0f $x0] to [format %.0f $x1]"
                break
            }
        }
        if {$placed} break
    }
    expect {$placed} "pin $name belongs to no pin group"
}

# Each pin that FP_PIN_PLACES records stands on its layer with the box
# recorded, to the database unit.
set channel [open $::env(FP_PIN_PLACES)]
set recorded 0
set moved {}
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name layer_name x0 y0 x1 y1
    incr recorded
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
        lappend moved "$name (no pin)"
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set wanted [list $layer_name {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
    if {$found ne $wanted} {
        lappend moved [format "%s (%s %.3f %.3f %.3f %.3f, recorded %s)" $name [lindex $found 0] \
            {*}[lmap value [lrange $found 1 end] {um $value}] [lrange $line 1 end]]
    }
}
close $channel
expect {$recorded > 0} "$::env(FP_PIN_PLACES) records no pin"
expect {![llength $moved]} "[llength $moved] of $recorded pins off their place in $::env(FP_PIN_PLACES), first [lrange $moved 0 2]"

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

# Every bit of each bus on its edge, and the bits strictly in index order
# from bit 0 at the west end. A bit off its edge is left out of the order.
set die_box [$block getDieArea]
set buses {
    in_data   north
    out_data  south
    scan_in   north
    scan_out  north
}

foreach {bus side} $buses {
    set bits {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> base index] || $base ne $bus} continue
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            expect 0 "$bus: [$bterm getName] is not placed"
            continue
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set on_edge [expr {$side eq "north" ? [$box yMax] >= [$die_box yMax] : [$box yMin] <= [$die_box yMin]}]
        if {!$on_edge} {
            expect 0 [format "%s: %s at y %.2f is not on the %s edge" $bus [$bterm getName] [um [$box yMin]] $side]
            continue
        }
        lappend bits [list $index [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]]
    }
    if {![llength $bits]} {
        expect 0 "$bus: no bit is placed on the $side edge"
        continue
    }
    set bits [lsort -integer -index 0 $bits]
    foreach west [lrange $bits 0 end-1] east [lrange $bits 1 end] {
        lassign $west west_index west_x
        lassign $east east_index east_x
        if {$east_x <= $west_x} {
            expect 0 [format "%s: %s\[%d\] at x %.2f is not east of %s\[%d\] at x %.2f" \
                $bus $bus $east_index $east_x $bus $west_index $west_x]
            break
        }
    }
    puts [format "bus %-10s %3d bits on the %s edge, bit %d at x %.2f, bit %d at x %.2f" $bus [llength $bits] $side \
        {*}[lindex $bits 0] {*}[lindex $bits end]]
}

# Each scan pair together: scan_out[N] is the next scan pin east of
# scan_in[N]. No scan pin stands within the centre group's stretch.
set scan_pins {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName]] || ![llength [$bterm getBPins]]} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    lappend scan_pins [list [$bterm getName] $x]
    expect {abs($x - $centre) > $span} \
        [format "scan pin %s at x %.2f stands among the centre group, %.0f to %.0f" [$bterm getName] $x [expr {$centre - $span}] [expr {$centre + $span}]]
}
set scan_pins [lsort -real -index 1 $scan_pins]
for {set index 0} {$index < [llength $scan_pins]} {incr index} {
    set name [lindex $scan_pins $index 0]
    if {![regexp {^scan_in\[(\d+)\]$} $name -> bit]} continue
    set next [lindex $scan_pins [expr {$index + 1}] 0]
    expect {$next eq "scan_out\[$bit\]"} \
        [format "%s at x %.2f is followed to the east by %s, not scan_out\[%d\]" $name [lindex $scan_pins $index 1] \
            [expr {$next eq "" ? "no scan pin" : $next}] $bit]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Signals stay on met1 to met4; only the core clock trunk may use met5.
expect {[lindex [split $::env(PLACE_SIGNAL_LAYERS) -] end] eq "met4"} \
    "signal routing reaches $::env(PLACE_SIGNAL_LAYERS), not met1 to met4"
set trunk_nets {}
foreach inst [$block getInsts] {
    if {![string match u_mux_core.* [$inst getName]]} continue
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend trunk_nets [[$output getNet] getName]
        }
    }
}
# A placed layout has no wires yet, and passes.
set above 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $trunk_nets} continue
    if {"met5" in [wire_layers $net]} {
        incr above
    }
}
expect {$above == 0} "$above signal nets have wires on met5"

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# A buffer or inverter: one signal in, one signal out, no clock.
proc is_buffer {inst} {
    set inputs 0
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        switch [$mterm getIoType] {
            INPUT  { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

# scan_en reaches every scan flop and regional gate through a tree of
# buffers and inverters, no net of which drives more than the limit.
set enable_nets [dict create]
set enables 0
set widest 0
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    dict set enable_nets [$net getName] 1
    set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCE"} {
            incr enables
        } elseif {[is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
}
set gates 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL"} {
        incr gates
    }
}
expect {$enables == $gates} "scan_en reaches $enables of $gates scan enable pins"
expect {$widest <= $::env(CHECK_MAX_ENABLE_FANOUT)} "a net of the scan_en tree drives $widest pins"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain is traced from its scan input through buffers, inverter pairs
# and flops to its scan output: at most SCAN_MAX_LENGTH flops, one clock
# domain, and no synchronizer first stage at its end. Every scan flop is in
# one chain. The last flop reaches the output through one AND of the kind
# in SCAN_OUT_GATE (any size), whose other input is on the scan_en tree.
set gate_pattern [regsub {_[0-9]+$} $::env(SCAN_OUT_GATE) _*]

# The other input of an enable gate, or NULL where the cell is none.
proc enable_input {inst iterm} {
    if {![string match $::gate_pattern [[$inst getMaster] getName]]} {
        return NULL
    }
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && $input ne $iterm && [$input getNet] ne "NULL"
            && [dict exists $::enable_nets [[$input getNet] getName]]} {
            return $input
        }
    }
    return NULL
}

# The next scan input, or the scan output, that a net reaches through
# buffers and enable gates, with the count of enable gates passed.
proc next_in_chain {net} {
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net gated
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port $bterm $gated]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return [list flop $inst $gated]
            }
            if {[is_buffer $inst]} {
                set step 0
            } elseif {[enable_input $inst $iterm] ne "NULL"} {
                set step 1
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$gated + $step}]]
                }
            }
        }
    }
    return {}
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}

set chained 0
set chains 0
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        expect 0 "$name drives nothing"
        continue
    }
    set length 0
    set ports {}
    set last ""
    set seen [dict create]
    while 1 {
        set next [next_in_chain $net]
        if {![llength $next]} {
            expect 0 "the chain from $name ends after $length flops without a scan output"
            break
        }
        lassign $next kind object gated
        if {$kind eq "port"} {
            expect {[string map {scan_in scan_out} $name] eq [$object getName]} "the chain from $name ends at [$object getName]"
            expect {$gated == 1} "the chain from $name reaches [$object getName] through $gated scan_en gates, not one"
            break
        }
        expect {$gated == 0} "the chain from $name passes a scan_en gate before [$object getName]"
        if {[dict exists $seen [$object getName]]} {
            expect 0 "the chain from $name loops at [$object getName]"
            break
        }
        dict set seen [$object getName] 1
        incr length
        dict set ports [clock_port [clock_iterm $object]] 1
        set last $object
        set net [[$object findITerm Q] getNet]
    }
    incr chains
    incr chained $length
    expect {$length <= $::env(SCAN_MAX_LENGTH)} "the chain from $name holds $length flops"
    expect {[dict size $ports] == 1} "the chain from $name spans clocks [dict keys $ports]"
    if {$last ne ""} {
        expect {![string match $::env(SCAN_FIRST_STAGE) [$last getName]]} \
            "the chain from $name ends on [$last getName]"
    }
    puts [format "chain %-12s %5d flops  %s" $name $length [dict keys $ports]]
}
expect {$chains == $::env(SCAN_CHAINS)} "$chains chains, not $::env(SCAN_CHAINS)"
expect {$chained == $scan_flops} "$chained of $scan_flops scan flops are on a chain"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Spares go by name: PREFIX_AREA_NN_KIND_N, with the group's tie cell
# PREFIX_AREA_NN_tie and its low net PREFIX_AREA_NN_low. Every area has a
# group, and every group holds the mix. A spare stands in its region's
# fence and group, or outside every region for the ungated area. Each
# input of a free spare is on its group's tie net, which feeds spares
# alone, no output has a load, and no spare flop has a scan pin or a clock.
# The spares that an ECO took are named in CHECK_SPARES_USED: each must
# drive a load, and its inputs and clock are the change's.
set spare_areas  [concat $::env(SPARE_REGIONS) $::env(SPARE_UNGATED)]
set spares_taken [expr {[info exists ::env(CHECK_SPARES_USED)] ? $::env(CHECK_SPARES_USED) : {}}]
set spare_prefix $::env(SPARE_PREFIX)
set spare_mix    [dict create tie [list $::env(SPARE_TIE) 1]]
foreach entry $::env(SPARE_MIX) {
    lassign [split $entry :] name count
    regexp {__([a-z0-9]+)_[0-9]+$} $name -> kind
    dict set spare_mix $kind [list $name $count]
}
set cell_pattern "^${spare_prefix}_([join $spare_areas |])_(\[0-9\]+)_(?:(\[a-z0-9\]+)_\[0-9\]+|tie)\$"
set net_pattern  "^${spare_prefix}_([join $spare_areas |])_\[0-9\]+_low\$"

set region_boxes [dict create]
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        dict lappend region_boxes [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# A region's boxes do not overlap, so a cell lies within the region when
# its overlaps with them add up to its own area.
proc box_within {box area} {
    lassign $box x0 y0 x1 y1
    set covered 0
    foreach bound $area {
        lassign $bound bx0 by0 bx1 by1
        set width  [expr {min($x1, $bx1) - max($x0, $bx0)}]
        set height [expr {min($y1, $by1) - max($y0, $by0)}]
        if {$width > 0 && $height > 0} {
            incr covered [expr {$width * $height}]
        }
    }
    return [expr {$covered == ($x1 - $x0) * ($y1 - $y0)}]
}

proc box_touches {box area} {
    lassign $box x0 y0 x1 y1
    foreach bound $area {
        lassign $bound bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 1
        }
    }
    return 0
}

set spare_groups [dict create]
set misnamed {}
set unfenced {}
set untied   {}
set loaded   {}
set clocked  {}
set taken    {}
set idle     {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ${spare_prefix}_* $name]} continue
    if {![regexp $cell_pattern $name -> area index kind]} {
        lappend misnamed $name
        continue
    }
    if {$kind eq ""} {
        set kind tie
    }
    set group ${spare_prefix}_${area}_$index
    dict lappend spare_groups $group [list $kind [[$inst getMaster] getName]]

    set box [$inst getBBox]
    set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set member [$inst getGroup]
    if {$area in $::env(SPARE_UNGATED)} {
        set fenced [expr {$member eq "NULL" && ![box_touches $box [concat {*}[dict values $region_boxes]]]}]
    } else {
        set fenced [expr {$member ne "NULL" && [$member getName] eq $area
            && [dict exists $region_boxes $area] && [box_within $box [dict get $region_boxes $area]]}]
    }
    if {[dict size $region_boxes] && !$fenced} {
        lappend unfenced $name
    }

    if {$name in $spares_taken} {
        lappend taken $name
        set drives 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getITermCount] > 1} {
                set drives 1
            }
        }
        if {!$drives} {
            lappend idle $name
        }
        continue
    }

    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin $name/[[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$driver eq "NULL" || [[$driver getInst] getName] ne "${group}_tie" || [[$driver getMTerm] getName] ne "LO"} {
                lappend untied $pin
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? [[$load getInst] getName] : [continue]}}]
            if {$kind eq "tie" && [[$iterm getMTerm] getName] eq "LO"} {
                set loads [lsearch -all -inline -not $loads ${group}_*]
            }
            if {[llength $loads] || [llength [$net getBTerms]]} {
                lappend loaded $pin
            }
        }
    }

    if {[is_register $inst]} {
        set clock [clock_iterm $inst]
        set net [$clock getNet]
        if {[$inst findITerm SCD] ne "NULL" || ($net ne "NULL" && [$net getSigType] eq "CLOCK") || [clock_port $clock] ne ""} {
            lappend clocked $name
        }
    }
}
foreach net [$block getNets] {
    if {[string match ${spare_prefix}_* [$net getName]] && ![regexp $net_pattern [$net getName]]} {
        lappend misnamed [$net getName]
    }
}

set odd_groups {}
dict for {group cells} $spare_groups {
    set found [dict create]
    foreach cell $cells {
        dict lappend found {*}$cell
    }
    set same [expr {[dict size $found] == [dict size $spare_mix]}]
    dict for {kind entry} $spare_mix {
        lassign $entry master count
        if {![dict exists $found $kind] || [dict get $found $kind] ne [lrepeat $count $master]} {
            set same 0
        }
    }
    if {!$same} {
        lappend odd_groups $group
    }
}

proc first_of {names} {
    return "[llength $names], first [lrange $names 0 2]"
}

foreach area $spare_areas {
    set count [llength [lsearch -all [dict keys $spare_groups] ${spare_prefix}_${area}_*]]
    expect {$count >= 1} "no spare group in $area"
}
expect {![llength $misnamed]} "spare cells or nets named outside ${spare_prefix}_AREA_NN: [first_of $misnamed]"
expect {![llength $odd_groups]} "spare groups whose cells differ from the mix: [first_of $odd_groups]"
expect {![llength $unfenced]} "spares outside their area's fence: [first_of $unfenced]"
expect {![llength $untied]} "spare inputs off their group's tie net: [first_of $untied]"
expect {![llength $loaded]} "spare outputs with a load: [first_of $loaded]"
expect {![llength $clocked]} "spare flops with a scan pin or a clock: [first_of $clocked]"
expect {![llength $idle]} "spares taken by the ECO that drive no load: [first_of $idle]"
set unknown [lmap name $spares_taken {expr {$name in $taken ? [continue] : $name}}]
expect {![llength $unknown]} "spares named as taken that the layout lacks: [first_of $unknown]"
if {![dict size $region_boxes]} {
    puts "note  the layout holds no regions (the clock trunk drops them), so the spares' fences are not checked"
}
puts "spares: [dict size $spare_groups] groups, [llength [concat {*}[dict values $spare_groups]]] cells,\
    [llength $taken] taken by the ECO[expr {[llength $taken] ? " ([lsort $taken])" : ""}]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "utilization %.1f%%, core %.1f x %.1f um, %d scan flops in %d chains, scan_en fanout at most %d" \
    $utilization [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $scan_flops $chains $widest]
if {[llength $failures]} {
    puts "[llength $failures] checks failed"
    exit 1
}
puts "all floorplan and scan checks passed"
