..
   ===========================================================================
   05-final-signoff.rst  Sign-off of the clean rebuild with and2_0 barred
   ===========================================================================

================================================
Run 05: clean rebuild with and2_0 barred
================================================

make signoff rebuilt every stage from an empty build folder at commit 64bcb5c,
which bars and2_0 after the npc.2 markers of runs 02 to 04, and ran the whole
sign-off with --record and the project's own checks. The sign-off command
passed 28 checks and failed one. Its last lines were:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1867 s
   FAIL  clocks       11 of 13 items passed, 1179 s
           fail slew/func/tt_025C_1v80: 160.8 ps (at most 150),
           u_output_fifo.words[4][16]$_DFFE_PP_/CLK; 35 of 8766 pins over
   SIGNOFF FAIL sardinella_epic (not signed off): 28 passed; failed: clocks

The figures against run 04 are given below.

=================== ======================== ========================
Figure              Run 04                   Run 05
=================== ======================== ========================
checks passed       28                       28
drc                 2 npc.2                  clean
clocks              pass, slew 137 ps        fail, slew 160.8 ps
setup slack         +0.907 ns                +0.899 ns
hold slack          +0.014 ns                +0.020 ns
synthesized cells   39,436                   39,338
power, IR drop      96.1 mW, 0.68%           96.2 mW, 0.67%
trunk insertion     4.315 ns                 4.499 ns
trunk skew          0.492 ns                 0.882 ns
=================== ======================== ========================

Barring and2_0 cleared DRC. The new netlist gave a different clock tree: the
output FIFO's leaf nets now miss the 150 ps slew limit at the typical corner,
and the delay pads that balance the taps, tuned on the routed wires, no longer
reach the new latencies, so the trunk skew target is missed as well. Both
stand in signoff/pending with the insertion delay.

The scan shift simulation first failed on the routed netlist, because repair
had fed one scan output gate's scan_en input through a pair of inverters,
which the chain tracer did not follow. The tracer now follows buffers and
inverter pairs on the scan_en net, and the flush of all 12 chains of this
routed netlist passes with no internal reset event. The four-state check
passed on the RTL and the routed netlist, and the floorplan check on the
placed and routed DEF. Density was not checked by the DRC deck, which treats
the SRAMs as black boxes.
