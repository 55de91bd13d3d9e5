# ============================================================================
# clock_tree.tcl  Trees under the trunk's taps, balanced by padding
# ============================================================================

source flow/corners.tcl
load_stage {slow typical fast}
read_constraints $::env(PLACE_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set taps [core_taps]
set domain_nets {}
foreach entry $::env(TRUNK_DOMAIN_MUXES) {
    set mux [$block findInst [lindex [split $entry :] 0].u_cell]
    lappend domain_nets [[$mux findITerm X] getNet]
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set tree_nets [concat [lmap {name tap} $taps {lindex $tap 2}] $domain_nets]
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] \
    -buf_list $::env(CTS_BUFFERS) -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -apply_ndr none

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set sinks [tap_sinks $taps]

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Pads each tap until the middle of its latency range for the clock meets
# the target, by default that of the slowest tap. A pad goes on the tap's
# own pin, between trunk and tap. Delays are guessed low, so that each
# round gets closer without passing the target.
set pad_guess [dict create]
foreach entry $::env(TRUNK_PADS) {
    lassign [split $entry :] cell guess
    dict set pad_guess $cell $guess
}

proc middles {taps sinks clock} {
    return [dict map {tap range} [tap_latencies $taps $sinks $clock] {
        expr {([lindex $range 0] + [lindex $range 1]) / 2}
    }]
}

proc balance {taps sinks clock prefix {target ""}} {
    set pads 0
    for {set round 0} {$round < 12} {incr round} {
        set middles [middles $taps $sinks $clock]
        set aim [expr {$target eq "" ? [tcl::mathfunc::max {*}[dict values $middles]] : $target}]
        set placed 0
        dict for {tap middle} $middles {
            set need [expr {$aim - $middle}]
            if {![dict exists $taps $tap] || $need < $::env(CTS_BALANCE_TOLERANCE)} continue
            set chosen ""
            dict for {cell guess} $::pad_guess {
                if {$guess <= $need} {
                    set chosen $cell
                    break
                }
            }
            if {$chosen eq ""} continue

            lassign [dict get $taps $tap] inst pin
            set box [$inst getBBox]
            $inst setDoNotTouch 0
            insert_buffer -buffer_cell $chosen -load_pins [list [$inst getName]/$pin] \
                -buffer_name [string map [list TAP $tap] $prefix] -net_name clk_pad_$tap \
                -location [list [um [$box xMin]] [um [$box yMin]]]
            $inst setDoNotTouch 1
            incr pads
            incr placed
        }
        if {!$placed} break
        detailed_placement
        estimate_parasitics -placement
    }
    return $pads
}

# The SRAM write clock chains are balanced with the taps, each on its own.
set taps  [dict merge $taps [feed_taps]]
set sinks [tap_sinks $taps]
set pads [balance $taps $sinks clk_core u_mux_core.pad_TAP]

# In shift mode scan_clk drives all three roots, and the registers at the
# scan ports must see it near their common mean. The input and output
# roots are far quicker than the core trunk, so their scan_clk inputs are
# padded to the core's latency.
set roots [domain_roots]
set root_sinks [tap_sinks $roots]
set core_range [tcl::mathfunc::max {*}[dict values [middles $taps $sinks scan_clk]]]
incr pads [balance $roots $root_sinks scan_clk u_mux_TAP.scan_pad $core_range]

foreach inst [$block getInsts] {
    if {[string match u_mux_*.*pad* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        [[$inst findITerm X] getNet] setSigType CLOCK
    }
}
hold_clock_layers
connect_supplies
check_placement -verbose

# ----------------------------------------------------------------------------
# Record and save
# ----------------------------------------------------------------------------

# Slow corner, estimated wires.
set lines [list [latency_table [tap_latencies $taps $sinks]] ""]
lappend lines [format "%-12s %10s" root "scan_clk ns"]
dict for {name middle} [dict merge [middles $roots $root_sinks scan_clk] [dict create core $core_range]] {
    lappend lines [format "%-12s %10.3f" $name $middle]
}
lappend lines "" [format "%-12s %8d" pads $pads]

# Every corner, estimated wires: latency over the core sinks, the pads'
# chains and SRAM write clocks included, and clock pin slew against the
# sign-off limit of 0.150 ns at the typical corner.
set core_sinks {}
set clock_pins [get_pins [lsort -unique [lmap pin [concat [all_registers -clock_pins -edge_triggered] \
    [get_pins -quiet -of_objects [get_cells -quiet *.u_sram] -filter "name =~ clk*"]] {get_full_name $pin}]]]
foreach pin $clock_pins {
    if {[clock_arrival $pin] ne ""} {
        lappend core_sinks $pin
    }
}
lappend lines "" [format "%-14s %8s %10s %10s %10s %12s %8s" corner sinks "first ns" "last ns" "skew ns" "slew max ns" "> 0.150"]
foreach corner [lmap role {slow typical fast} {corner_name $role}] {
    set times [lmap pin $core_sinks {clock_arrival $pin clk_core $corner}]
    set slews {}
    foreach pin $clock_pins {
        with_output_to_variable text [list report_slews -scenes $corner -digits 4 $pin]
        if {[regexp {\^ [0-9.]+:([0-9.]+)} $text -> slew]} {
            lappend slews $slew
        }
    }
    set over [llength [lmap slew $slews {expr {$slew > 0.150 ? $slew : [continue]}}]]
    lappend lines [format "%-14s %8d %10.3f %10.3f %10.3f %12.3f %8d" $corner [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [tcl::mathfunc::max {*}$slews] $over]
}
write_report clock_tree.txt [join $lines \n]

report_clock_latency
report_design_area
check_constraints
save_stage
