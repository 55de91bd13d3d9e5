# ============================================================================
# crossed_links.tcl  Two chains trade their tails
# ============================================================================

set block [ord::get_db_block]

# The scan input that a net reaches first, through buffers and inverters.
proc next_scan_input {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $iterm
            }
            set outputs [lmap output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { set output } else continue
            }]
            set inputs [lmap input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal]} { set input } else continue
            }]
            if {[llength $inputs] == 1 && [llength $outputs] == 1} {
                lappend queue [[lindex $outputs 0] getNet]
            }
        }
    }
    error "no scan input behind [$net getName]"
}

proc chain_link {port position} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    for {set index 1} {$index <= $position} {incr index} {
        set link [next_scan_input $net]
        set net [[[$link getInst] findITerm Q] getNet]
    }
    return $link
}

# The tenth flops of the first two chains swap their scan inputs, so each
# chain runs on into the other's tail and ends at the other's scan output.
set first  [chain_link {scan_in[0]} 10]
set second [chain_link {scan_in[1]} 10]
set first_net  [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "crossed [[$first getInst] getName] and [[$second getInst] getName]"
