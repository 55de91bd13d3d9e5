# ============================================================================
# trunk_record.tcl  Core clock trunk, taps, latency and gated share
# ============================================================================

set record_dir $::env(RECORD_DIR)
set clock      clk_core
set regions    [lmap wrapper $::env(TRUNK_GATES) {string map {u_gate_ ""} $wrapper}]
set ungated    [lmap entry $::env(TRUNK_UNGATED) {lindex [split $entry :] 0}]

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL  $message"
}

proc stop_on_failures {} {
    if {[llength $::failures]} {
        puts "[llength $::failures] checks failed"
        exit 1
    }
}

proc file_stamp {path} {
    return [list $path [file size $path] [clock format [file mtime $path] -format {%Y-%m-%d %H:%M:%S}]]
}

# ----------------------------------------------------------------------------
# Record of all corners
# ----------------------------------------------------------------------------

# A session without a corner joins the figures that each corner's session
# saved, and gives the verdicts.
if {![info exists ::env(RECORD_CORNER)]} {
    # The specification's limits
    set limit_latency 3.5
    set limit_skew    0.6
    set limit_share   90.0

    set corners $::env(RECORD_CORNERS)
    set figures [dict create]
    foreach corner $corners {
        set path [file join $record_dir $corner.dict]
        if {![file readable $path]} {
            fail "no figures were saved for $corner"
            continue
        }
        set channel [open $path]
        dict set figures $corner [read $channel]
        close $channel
    }
    stop_on_failures

    # One layout for every corner, unchanged since
    set first  [dict get $figures [lindex $corners 0]]
    set layout [dict get $first layout]
    set nets   [lmap net [dict get $first route] {dict get $net name}]
    foreach corner $corners {
        if {[dict get $figures $corner layout] ne $layout} {
            fail "$corner was measured on another layout: [dict get $figures $corner layout]"
        }
        if {[lmap net [dict get $figures $corner route] {dict get $net name}] ne $nets} {
            fail "$corner found another trunk route"
        }
    }
    if {![file readable [lindex $layout 0]] || [file_stamp [lindex $layout 0]] ne $layout} {
        fail "[lindex $layout 0] changed after it was measured; run again"
    }
    stop_on_failures

    set short [lmap corner $corners {lindex [split $corner _] 0}]
    set lines {}
    lappend lines "Trunk record of $::env(DESIGN_NAME)" ""
    lappend lines [format "%-12s %s" run [clock format [clock seconds] -format {%Y-%m-%d %H:%M:%S}]]
    lappend lines [format "%-12s %s (%d bytes, %s)" layout {*}$layout]
    lappend lines [format "%-12s %s" commit [expr {[info exists ::env(RECORD_COMMIT)] ? $::env(RECORD_COMMIT) : "unknown"}]]
    lappend lines [format "%-12s %s" constraints [dict get $first constraints]]
    foreach corner $corners {
        lappend lines [format "%-12s %s (%d bytes, %s)" parasitics {*}[dict get $figures $corner parasitics]]
    }
    lappend lines [format "%-12s %s" arrivals "late arrival of the $clock rising edge, from the $clock port, ns"]

    # Trunk route
    lappend lines "" "1 Trunk route" "" "Nets from the $clock port to the taps, wire length by layer in um."
    set layers {li1 met1 met2 met3 met4 met5}
    set row_format "%-24s %-26s %-9s %6s %6s %6s %6s %6s %7s %7s  %s"
    lappend lines [format $row_format net driver arm {*}$layers total "met5 x span"]
    set totals [dict create]
    foreach net [dict get $first route] {
        set lengths [dict get $net lengths]
        set row [lmap layer $layers {expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}}]
        foreach layer $layers length $row {
            dict set totals $layer [expr {[dict exists $totals $layer] ? [dict get $totals $layer] + $length : $length}]
        }
        set span [dict get $net met5_span]
        lappend lines [format $row_format [dict get $net name] [dict get $net driver] [dict get $net arm] \
            {*}[lmap length $row {format %.1f $length}] [format %.1f [tcl::mathop::+ {*}$row]] \
            [expr {[llength $span] ? [format "%.1f to %.1f" {*}$span] : "-"}]]
    }
    set row [dict values $totals]
    lappend lines [format $row_format all "" "" {*}[lmap length $row {format %.1f $length}] \
        [format %.1f [tcl::mathop::+ {*}$row]] ""]

    lappend lines "" "Cells on the route, each at its centre."
    lappend lines [format "%-26s %-34s %9s %9s  %s" cell master "x um" "y um" drives]
    foreach cell [dict get $first cells] {
        lappend lines [format "%-26s %-34s %9.2f %9.2f  %s" [dict get $cell cell] [dict get $cell master] \
            {*}[dict get $cell location] [dict get $cell drives]]
    }
    lappend lines "" "Clock arrival at the input and output of each cell on the route, ns."
    lappend lines [format "%-26s[string repeat { %7s %7s} [llength $corners]]" cell {*}[concat {*}[lmap name $short {list "$name in" "$name out"}]]]
    foreach cell [dict get $first cells] {
        set row {}
        foreach corner $corners {
            foreach other [dict get $figures $corner cells] {
                if {[dict get $other cell] eq [dict get $cell cell]} {
                    lappend row {*}[dict get $other arrival]
                }
            }
        }
        lappend lines [format "%-26s[string repeat { %7.3f} [llength $row]]" [dict get $cell cell] {*}$row]
    }
    if {[llength [dict get $first others]]} {
        lappend lines "" "Other loads on the route."
        lappend lines [format "%-26s %-34s %-6s %s" cell master pin net]
        foreach other [dict get $first others] {
            lappend lines [format "%-26s %-34s %-6s %s" {*}$other]
        }
    }

    # Taps
    set tap_names [lmap entry [lsort -real -index 1 [lmap {name tap} [dict get $first taps] {
        list $name [lindex [dict get $tap location] 0]
    }]] {lindex $entry 0}]
    lappend lines "" "2 Taps" "" "Each tap takes the clock off the trunk at its input pin, west to east."
    set row_format "%-10s %-8s %-25s %-30s %9s %9s %-19s %-9s %6s"
    lappend lines [format $row_format tap kind cell master "x um" "y um" "fed by" arm sinks]
    foreach name $tap_names {
        set tap [dict get $first taps $name]
        lappend lines [format $row_format $name [dict get $tap kind] [dict get $tap cell] [dict get $tap master] \
            {*}[lmap value [dict get $tap location] {format %.2f $value}] [dict get $tap net] [dict get $tap arm] \
            [dict get $tap sinks]]
    }
    lappend lines "" "Clock arrival at the input and output pin of each tap, ns."
    lappend lines [format "%-10s[string repeat { %7s %7s} [llength $corners]]" tap {*}[concat {*}[lmap name $short {list "$name in" "$name out"}]]]
    foreach name $tap_names {
        set row [concat {*}[lmap corner $corners {dict get $figures $corner taps $name arrival}]]
        lappend lines [format "%-10s[string repeat { %7.3f} [llength $row]]" $name {*}$row]
    }

    # Insertion delay and skew
    lappend lines "" "3 Insertion delay and skew" ""
    lappend lines "Sinks are the clock pins of flops and SRAMs, grouped by the tap they hang on."
    lappend lines "The sections split the path to the latest sink behind each tap."
    foreach corner $corners {
        set corner_figures [dict get $figures $corner]
        lappend lines "" "$corner, the $clock port at [format %.3f [dict get $corner_figures port_arrival]] ns"
        set row_format "%-10s %-24s %6s %6s %6s %8s %8s %8s %8s"
        lappend lines [format $row_format region taps sinks flops srams "min ns" "max ns" "mean ns" "skew ns"]
        dict for {name region} [dict get $corner_figures regions] {
            set row [list $name [expr {$name eq "all" ? "all" : [join [dict get $region taps] ,]}]]
            lappend row {*}[lmap key {sinks flops srams} {dict get $region $key}]
            lappend row {*}[lmap key {min max mean skew} {format %.3f [dict get $region $key]}]
            lappend lines [format $row_format {*}$row]
        }
        set all [dict get $corner_figures regions all]
        lappend lines [format "The earliest early arrival is %.3f ns, %.3f ns before the latest late one." \
            [dict get $all earliest] [expr {[dict get $all max] - [dict get $all earliest]}]]
        lappend lines ""
        set row_format "%-10s %8s %8s %8s %8s %8s"
        lappend lines [format $row_format tap "root ns" "trunk ns" "tap ns" "tree ns" "total ns"]
        foreach name $tap_names {
            lappend lines [format $row_format $name {*}[lmap value [dict get $corner_figures sections $name] {format %.3f $value}]]
        }
    }

    # Gated share
    lappend lines "" "4 Gated share" "" "Core flops are those that $clock reaches through u_mux_core."
    lappend lines [format "%-14s %12s %12s %9s" corner "core flops" "behind gates" "share %"]
    foreach corner $corners {
        lassign [dict get $figures $corner gated] gated flops
        lappend lines [format "%-14s %12d %12d %9.1f" $corner $flops $gated [expr {100.0 * $gated / $flops}]]
    }

    # Verdicts
    set worst_latency {-1 ""}
    set worst_skew    {-1 ""}
    set worst_share   {101 ""}
    foreach corner $corners {
        set all [dict get $figures $corner regions all]
        lassign [dict get $figures $corner gated] gated flops
        set share [expr {100.0 * $gated / $flops}]
        if {[dict get $all max] > [lindex $worst_latency 0]} {
            set worst_latency [list [dict get $all max] $corner]
        }
        if {[dict get $all skew] > [lindex $worst_skew 0]} {
            set worst_skew [list [dict get $all skew] $corner]
        }
        if {$share < [lindex $worst_share 0]} {
            set worst_share [list $share $corner]
        }
    }
    set verdicts [list \
        "insertion delay"      {*}$worst_latency <= $limit_latency ns \
        "skew, all core sinks" {*}$worst_skew    <= $limit_skew    ns \
        "gated share"          {*}$worst_share   >= $limit_share   %]
    lappend lines "" "5 Verdicts" "" "Each figure is the worst over the corners."
    set misses 0
    foreach {target figure corner relation limit unit} $verdicts {
        set met [expr "$figure $relation $limit"]
        set digits [expr {$unit eq "%" ? 1 : 3}]
        set line [format "%-5s %-22s %8.${digits}f %-2s at %-14s limit %s %.${digits}f %s" \
            [expr {$met ? "PASS" : "FAIL"}] $target $figure $unit $corner $relation $limit $unit]
        lappend lines $line
        puts $line
        incr misses [expr {!$met}]
    }

    set channel [open $::env(RECORD_FILE) w]
    puts $channel [join $lines \n]
    close $channel
    puts "record written to $::env(RECORD_FILE), $misses of 3 targets missed"
    if {$misses && $::env(RECORD_STRICT)} {
        exit 1
    }
    exit 0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set corner    $::env(RECORD_CORNER)
set def_file  $::env(RECORD_DEF)
set spef_file $::env(RECORD_SPEF)
set sdc_file  $::env(RECORD_SDC)
set cell_lib  $::env(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib

foreach path [list $def_file $spef_file $sdc_file $cell_lib $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEF) \
                  {*}$::env(KIT_SRAM_LEFS) {*}$::env(KIT_SRAM_LIBS)] {
    if {![file readable $path]} {
        fail "$path cannot be read"
    }
}
stop_on_failures

# Parasitics of another design would show only as unannotated clock nets
# further down; the header tells at once.
set channel [open $spef_file]
set head [read $channel 4000]
close $channel
if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $head -> spef_design]} {
    fail "$spef_file has no *DESIGN line in its header"
} elseif {$spef_design ne $::env(DESIGN_NAME)} {
    fail "$spef_file holds the parasitics of $spef_design, not of $::env(DESIGN_NAME)"
}
stop_on_failures

read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
foreach lef $::env(KIT_SRAM_LEFS) {
    read_lef $lef
}
read_liberty $cell_lib
foreach lib $::env(KIT_SRAM_LIBS) {
    read_liberty $lib
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
if {[$block getName] ne $::env(DESIGN_NAME)} {
    fail "$def_file holds the design [$block getName], not $::env(DESIGN_NAME)"
}
stop_on_failures

read_spef $spef_file

# Port budgets count from the measured arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Trunk route
# ----------------------------------------------------------------------------

# Wire length by layer in um, and the x span of the met5 wire.
proc wire_lengths {net} {
    set lengths [dict create]
    set span {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return [list $lengths $span]
    }
    set paths [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                    $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
    set points [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]
    set vias [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op in $paths} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$op in $vias} {
            set layer [[$decoder getLayer] getName]
        } elseif {$op in $points} {
            lassign [$decoder getPoint] x y
            if {$last ne ""} {
                lassign $last x0 y0
                dict incr lengths $layer [expr {abs($x - $x0) + abs($y - $y0)}]
                if {$layer eq "met5"} {
                    lappend span $x $x0
                }
            }
            set last [list $x $y]
        }
    }
    if {[llength $span]} {
        set span [list [um [tcl::mathfunc::min {*}$span]] [um [tcl::mathfunc::max {*}$span]]]
    }
    return [list [dict map {layer length} $lengths {um $length}] $span]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Forward from the port: buffers and the root mux's functional input are
# followed, the taps end the walk, and anything else on a route net is
# listed as another load.
set gate_cells [dict create]
foreach wrapper $::env(TRUNK_GATES) {
    dict set gate_cells $wrapper.u_cell [string map {u_gate_ ""} $wrapper]
}
set tap_cells [dict create]
foreach name $ungated {
    dict set tap_cells u_mux_core.tap_$name $name
}

set port [$block findBTerm $clock]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "the $clock port is missing or drives no net"
}
stop_on_failures

set route  {}
set cells  {}
set others {}
set taps   [dict create]
set seen   [dict create]
set queue  [list [list [$port getNet] "port $clock" root]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net driver arm
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lassign [wire_lengths $net] lengths span
    lappend route [dict create name [$net getName] driver $driver arm $arm lengths $lengths met5_span $span]

    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set name   [$inst getName]
        set pin    [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $gate_cells $name] && $pin eq "CLK"} {
            dict set taps [dict get $gate_cells $name] [dict create kind gated cell $name master $master \
                pin CLK output GCLK location [centre $inst] net [$net getName] arm $arm]
            continue
        }
        if {[dict exists $tap_cells $name] && $pin eq "A"} {
            dict set taps [dict get $tap_cells $name] [dict create kind ungated cell $name master $master \
                pin A output X location [centre $inst] net [$net getName] arm $arm]
            continue
        }
        set output ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
                set output $candidate
            }
        }
        set loaded 0
        if {$output ne ""} {
            foreach load [[$output getNet] getITerms] {
                incr loaded [$load isInputSignal]
            }
        }
        if {$pin in {A A0} && $loaded} {
            if {[string match u_mux_core.trunk_* $name]} {
                set next_arm [string map {u_mux_core.trunk_ ""} $name]
            } else {
                set next_arm $arm
            }
            lappend cells [dict create cell $name master $master location [centre $inst] pin $pin \
                output [[$output getMTerm] getName] fed [$net getName] drives [[$output getNet] getName]]
            lappend queue [list [$output getNet] $name $next_arm]
        } else {
            lappend others [list $name $master $pin [$net getName]]
        }
    }
}

foreach name [concat $regions $ungated] {
    if {![dict exists $taps $name]} {
        fail "the tap $name is not reached from the $clock port"
    }
}
set met5 0.0
foreach net $route {
    if {[dict exists $net lengths met5]} {
        set met5 [expr {$met5 + [dict get $net lengths met5]}]
    }
}
if {$met5 <= 0} {
    fail "no wire of the trunk route lies on met5"
}
stop_on_failures

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Early and late arrival of the clock's rising edge at a pin, as a rise.
proc rise_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {[regexp "\\($::clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [list $early $late]
    }
    return ""
}

set port_arrival [lindex [rise_arrival [get_ports $clock]] 1]
if {$port_arrival eq ""} {
    fail "the $clock port has no arrival of its own clock"
}
stop_on_failures

# Back from a clock pin through the tree's buffers to the tap, noting the
# tap of every net on the way. A pin on the root mux without a tap hangs
# on the root.
set tap_outputs [dict create]
dict for {name tap} $taps {
    dict set tap_outputs [dict get $tap cell] $name
}
set net_taps [dict create]
proc tap_of {iterm} {
    set path {}
    set found ""
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set name [$net getName]
        if {[dict exists $::net_taps $name]} {
            set found [dict get $::net_taps $name]
            break
        }
        lappend path $name
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[dict exists $::tap_outputs [$inst getName]]} {
            set found [dict get $::tap_outputs [$inst getName]]
            break
        }
        if {[$inst getName] eq "u_mux_core.u_cell"} {
            set found root
            break
        }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} break
    }
    foreach name $path {
        dict set ::net_taps $name $found
    }
    return $found
}

set sinks     [dict create]
set unclocked [dict create]
set untraced  {}
set pins 0
foreach pin [all_registers -clock_pins -edge_triggered] {
    incr pins
    set iterm [sta::sta_to_db_pin $pin]
    set tap [tap_of $iterm]
    set times [rise_arrival $pin]
    if {$times eq ""} {
        if {$tap ne ""} {
            dict lappend unclocked $tap [get_full_name $pin]
        }
        continue
    }
    if {$tap eq ""} {
        lappend untraced [get_full_name $pin]
        continue
    }
    lassign $times early late
    set macro [[[$iterm getInst] getMaster] isBlock]
    dict lappend sinks $tap [list [expr {$late - $port_arrival}] $macro [expr {$early - $port_arrival}]]
}
dict for {tap names} $unclocked {
    fail "clock pins behind the tap $tap without a $clock arrival: [llength $names], first [lindex $names 0]"
}
if {[llength $untraced]} {
    fail "clock pins with a $clock arrival that trace back to no tap: [llength $untraced], first [lindex $untraced 0]"
}
foreach name [concat $regions $ungated] {
    if {![dict exists $sinks $name]} {
        fail "no sink with a $clock arrival hangs on the tap $name"
    }
}
stop_on_failures
puts "$pins clock pins, [llength [concat {*}[dict values $sinks]]] of them on $clock"

# ----------------------------------------------------------------------------
# Parasitics of the clock nets
# ----------------------------------------------------------------------------

# Every net from the port to the sinks must be annotated from the SPEF,
# because an unannotated net is timed as a wire of no length. Other nets
# may lack parasitics (tie cells, unloaded antenna inverters).
set clock_nets $seen
dict for {name tap} $net_taps {
    if {$tap ne ""} {
        dict set clock_nets $name 1
    }
}
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $text \n] {
    if {![string match " *" $line]} continue
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [[sta::sta_to_db_pin $pin] getNet]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [[$block findBTerm $name] getNet]
    } else {
        fail "the unannotated driver $name cannot be found"
        continue
    }
    if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
        lappend bare [$net getName]
    }
}
if {[llength $bare]} {
    fail "clock nets without parasitics from $spef_file: [llength $bare], first [lindex $bare 0]"
}
if {![regexp {Found (\d+) unannotated} $text -> unannotated]} {
    fail "the parasitic annotation report cannot be read"
}
stop_on_failures

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc spread {entries} {
    set times [lmap entry $entries {lindex $entry 0}]
    set srams [tcl::mathop::+ 0 {*}[lmap entry $entries {lindex $entry 1}]]
    set low   [tcl::mathfunc::min {*}$times]
    set high  [tcl::mathfunc::max {*}$times]
    return [dict create sinks [llength $times] flops [expr {[llength $times] - $srams}] srams $srams \
        min $low max $high mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] skew [expr {$high - $low}] \
        earliest [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 2}]]]
}

proc late_arrival {pin} {
    set times [rise_arrival [get_pins $pin]]
    if {$times eq ""} {
        fail "$pin has no $::clock arrival"
        return 0.0
    }
    return [expr {[lindex $times 1] - $::port_arrival}]
}

# Regions, with a row for each ungated tap besides their joint one, which
# alone counts into all
set groups [dict create]
foreach name [concat $regions $ungated] {
    dict set groups $name [list $name]
}
dict set groups ungated $ungated
if {[dict exists $sinks root]} {
    dict set groups untapped root
}
set figures [dict create]
set every {}
dict for {group members} $groups {
    set entries {}
    foreach member $members {
        lappend entries {*}[dict get $sinks $member]
    }
    if {$group ni $ungated} {
        lappend every {*}$entries
    }
    dict set figures $group [dict merge [dict create taps $members] [spread $entries]]
}
dict set figures all [dict merge [dict create taps [dict keys $sinks]] [spread $every]]

# Gated share
set gated 0
set flops 0
dict for {tap entries} $sinks {
    foreach entry $entries {
        if {[lindex $entry 1]} continue
        incr flops
        incr gated [expr {$tap in $regions}]
    }
}
if {!$flops} {
    fail "no core flop was found"
}

# Route cells and taps
set root_net [[[$block findInst u_mux_core.u_cell] findITerm X] getNet]
set root_arrival 0.0
set annotated {}
foreach cell $cells {
    set in  [late_arrival [dict get $cell cell]/[dict get $cell pin]]
    set out [late_arrival [dict get $cell cell]/[dict get $cell output]]
    dict set cell arrival [list $in $out]
    lappend annotated $cell
    if {[dict get $cell fed] eq [$root_net getName]} {
        set root_arrival [expr {max($root_arrival, $in)}]
    }
}
set cells $annotated

# The sections of the path to the latest sink of each tap: root mux to
# the trunk's drivers, trunk and pads, the tap cell, and the tap's tree.
set sections [dict create]
dict for {name tap} $taps {
    set in  [late_arrival [dict get $tap cell]/[dict get $tap pin]]
    set out [late_arrival [dict get $tap cell]/[dict get $tap output]]
    set latest [tcl::mathfunc::max {*}[lmap entry [dict get $sinks $name] {lindex $entry 0}]]
    dict set taps $name arrival [list $in $out]
    dict set taps $name sinks [llength [dict get $sinks $name]]
    dict set sections $name [list $root_arrival [expr {$in - $root_arrival}] [expr {$out - $in}] \
        [expr {$latest - $out}] $latest]
}
stop_on_failures

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

set result [dict create corner $corner layout [file_stamp $def_file] parasitics [file_stamp $spef_file] \
    constraints $sdc_file port_arrival $port_arrival route $route cells $cells others $others taps $taps \
    regions $figures sections $sections gated [list $gated $flops] unannotated $unannotated]
set channel [open [file join $record_dir $corner.dict] w]
puts $channel $result
close $channel

puts [format "%-10s %7s %8s %8s %8s %8s" region sinks "min ns" "max ns" "mean ns" "skew ns"]
dict for {name region} $figures {
    puts [format "%-10s %7d %8.3f %8.3f %8.3f %8.3f" $name {*}[lmap key {sinks min max mean skew} {dict get $region $key}]]
}
puts [format "gated share %.1f %% of %d core flops" [expr {100.0 * $gated / $flops}] $flops]
puts "$unannotated drivers outside the clock nets lack parasitics"
