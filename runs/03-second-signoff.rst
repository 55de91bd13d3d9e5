..
   ===========================================================================
   03-second-signoff.rst  Whole sign-off run after the flow fixes
   ===========================================================================

=========================================
Run 03: whole sign-off after flow fixes
=========================================

The layout of commit 9957786 (plain names for inserted cells, the antenna
repair stage, scan outputs gated by scan_en, shallower regional trees) was
signed off whole. The run passed 26 checks and failed 4. The table below
compares it with run 02.

=================== ======================== ========================
Figure              Run 02                   Run 03
=================== ======================== ========================
checks passed       22                       26
setup slack         +0.504 ns                +0.358 ns
hold slack          +0.110 ns                +0.010 ns
parasitics          227 nets missing         pass
power, IR drop      not run (error)          95.3 mW, 0.66%
antenna             2 nets                   pass
electrical          18 misses                pass
lvs                 SRAMs from LEF           pass
drc                 1 npc.2                  1 npc.2, same place
clock latency       4.34 ns                  4.13 ns (mean arrival)
=================== ======================== ========================

The equiv and rtl checks failed for a reason of the run, not of the design.
The synthesized netlist was copied for the run after the FIFO handshake RTL
had begun to change in the working tree, while the routed layout came from
the RTL before it, so the two netlists and the RTL did not belong together.
The next run rebuilds every stage from one commit.

The npc.2 marker at (2404.50, 640.30) did not move when the tie cells were
padded. The layout shows an o21ai_0 (u_fft._213_) abutting an and2_0
(u_fft._226_) there, so o21ai_0 is now barred from synthesis and repair.

The hold slack of +0.010 ns is a scan link between the pi and output taps,
whose delay pads shift differently across corners. It is met, but thin.
Density was not checked by the DRC deck, and the deck treats the SRAMs as
black boxes.
