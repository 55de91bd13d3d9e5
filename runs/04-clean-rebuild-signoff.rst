..
   ===========================================================================
   04-clean-rebuild-signoff.rst  Sign-off of a clean rebuild at the RTL freeze
   ===========================================================================

==============================================
Run 04: clean rebuild and sign-off at freeze
==============================================

make signoff rebuilt every stage from an empty build folder at commit a7ab1fa
(the frozen RTL, o21ai_0 barred), in four minutes from synthesis to the views,
and ran the whole sign-off and the project's own checks. The sign-off command
passed 28 checks and failed one. The figures that moved since run 03 are given
below.

=================== ======================== ========================
Figure              Run 03                   Run 04
=================== ======================== ========================
checks passed       26                       28
setup slack         +0.358 ns                +0.907 ns
hold slack          +0.010 ns                +0.014 ns
synthesized cells   40,683                   39,436
utilization         49.4%                    49.6%
power, IR drop      95.3 mW, 0.66%           96.1 mW, 0.68%
equiv, rtl          fail (mixed snapshot)    pass
drc                 1 npc.2                  2 npc.2
=================== ======================== ========================

The own checks gave: scan shift pass on the routed netlist (12 chains, no
internal reset event), four-state check pass on the RTL and the routed
netlist, floorplan check pass on the placed and routed DEF, and the trunk
record with insertion delay 4.315 ns at ss_100C_1v60 against 3.5 ns (missed),
skew 0.492 ns against 0.6 and a gated share of 98.7%.

Both npc.2 markers, at (2725.12, 923.20) and (2716.84, 736.00), lie where an
and2_0 of a power lane abuts an o21ai_1 on its left. The marker of runs 02 and
03 was an and2_0 beside an o21ai_0, so and2_0 is the cell common to all three
and is now barred from synthesis and repair. The mutant check left four
survivors (27 of 30 and 18 of 20 caught), each explained in the verification
document. Density was not checked by the DRC deck, which treats the SRAMs as
black boxes.
