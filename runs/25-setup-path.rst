..
   ===========================================================================
   25-setup-path.rst  Worst setup path of release 1.2 against 1.0
   ===========================================================================

==============================================
Run 25: worst setup path against release 1.0
==============================================

In both releases the worst setup path at ss_100C_1v60 starts at an output
register of the FFT's last stage in the fft region and ends at a squarer
register of power lane 0 in pi, after the bit has crossed from one region to
the other. Release 1.2 (run 25) has +0.424 ns from
u_fft.g_path[0].u_path.g_stage[4].u_stage.out_q[13] to
u_power.g_lane[0].u_lane.im_high_low_q[15], and release 1.0 had +1.214 ns from
out_q[12] to im_high_low_q[14] of the same path and lane. Release 1.0's figures
are taken from its layout as rebuilt and signed off by run 15 (commit 1ce996f,
the base before the ECO), whose report gives the +1.214 ns and +0.064 ns of run
13.

1 Path
======

The two paths are set side by side below, in ns at the slow corner unless a
unit is given, with clock arrivals counted from the clock edge. The figures
come from build/flow/signoff/timing/func/ss_100C_1v60/setup.rpt of each
sign-off run. That report folds the delay of each wire into the cell after it,
so the wires were split out in a static timing session of OpenROAD on each
run's final database, with the sign-off parasitics and the func constraints (4
threads, nothing written back). It gave the same slacks to 0.1 ps. The slack
changes add up to the total within rounding.

========================================== =========== =========== ============
Item                                       Release 1.0 Release 1.2 Slack change
========================================== =========== =========== ============
launch clock at the FFT flop, late         3.342       3.231       +0.111
capture clock at the lane register, early  2.965       2.874       -0.091
clock reconvergence credit                 0.046       0.055       +0.010
launch flop clock-to-Q (sdfxtp_1)          1.552       1.490       +0.062
launch flop load (fF)                      83.7        79.4
launch flop output slew                    1.227       1.162
wire to the crossing buffer                0.024       0.006       +0.017
crossing buffer (bufinv_8)                 0.878       0.891       -0.014
wire from the crossing buffer              0.012       0.022       -0.010
second inverter (inv_2) and its wire       none        0.331       -0.331
lane 0 squarer and adders                  8.475       9.004       -0.529
setup time                                 0.448       0.464       -0.016
uncertainty                                0.400       0.400       0
slack                                      +1.214      +0.424      -0.790
========================================== =========== =========== ============

The lines of release 1.2's report for the flop, the crossing and the capture
side are given below (load in fF)::

        0.0843    0.0021    3.2306 ^ u_fft.g_path[0].u_path.g_stage[4].u_stage.out_q[13]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)
   3   79.3583    1.1619    1.4896    4.7202 ^ u_fft.g_path[0].u_path.g_stage[4].u_stage.out_q[13]$_DFFE_PP_/Q (sky130_fd_sc_hd__sdfxtp_1)
  10  157.5244    0.2082    0.8975    5.6176 v rebuffer489/Y (sky130_fd_sc_hd__bufinv_8)
   8   38.7082    0.2870    0.3500    5.9677 ^ _4380_/Y (sky130_fd_sc_hd__inv_2)
                            14.9743   data arrival time
        0.1160    0.0006   16.2068 ^ u_power.g_lane[0].u_lane.im_high_low_q[15]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                 -0.4000   15.8068   clock uncertainty
                  0.0554   15.8622   clock reconvergence pessimism
                 -0.4638   15.3984   library setup time
                             0.4240   slack (MET)

Those of release 1.0 are given below::

        0.1405    0.0006    3.3420 ^ u_fft.g_path[0].u_path.g_stage[4].u_stage.out_q[12]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)
   3   83.6681    1.2265    1.5515    4.8936 ^ u_fft.g_path[0].u_path.g_stage[4].u_stage.out_q[12]$_DFFE_PP_/Q (sky130_fd_sc_hd__sdfxtp_1)
   8  118.4967    0.1703    0.9012    5.7948 v _4376_/Y (sky130_fd_sc_hd__bufinv_8)
                            14.2820   data arrival time
        0.1228    0.0016   16.2976 ^ u_power.g_lane[0].u_lane.im_high_low_q[14]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                 -0.4000   15.8976   clock uncertainty
                  0.0455   15.9431   clock reconvergence pessimism
                 -0.4475   15.4956   library setup time
                             1.2135   slack (MET)

The same report lists the asynchronous group first. Its worst path, the core
reset's recovery check at the input FIFO's read control, has +6.878 ns in run
25.

2 Cause of the loss
===================

The clock is not the cause. The capture clock in pi leads the launch clock in
fft by 0.357 ns, against 0.377 ns in release 1.0. Without the derate the two
leaves lie 0.052 ns apart (0.062 ns in release 1.0). The rest is the 5% late
and early derate of the constraints on the clock paths of the two regions,
which part at the test mux's output, so the reconvergence credit covers only
the 0.58 ns up to there. The launch flop is an sdfxtp_1 in both releases, and
its clock-to-Q is 0.06 ns shorter in release 1.2.

In both releases the bit crosses through the rows between the fft fence and the
north edge of the core. Synthesis leaves its inverter between u_fft and u_power
at the top level, in no region's member list, so global placement could put it
only outside the fences, at about y = 970 um, 230 to 280 um north of both the
flop and the lane. The flop's net climbs there and the buffer's net comes back
down to pi, 283 and 672 um routed in release 1.2 and 309 and 437 um in release
1.0. Of the flop's 79 fF, 53.5 fF is wire and 19 to 22 fF is the input of
antload801, a clkinv_8 load cell added at global routing. The flop's 1.16 ns
edge then costs the crossing buffer about 0.34 ns against a 0.2 ns edge. In
release 1.2 global placement also put an inverting buffer (rebuffer489, a
bufinv_8 from detailed placement on) on the flop's net, and the lane's loads of
the true bit, which synthesis had on the flop itself, now hang behind the old
top-level inverter (_4380_), which restores the polarity at pi's west edge.
That second inversion costs 0.331 ns.

The lane's squarer and adders take 0.53 ns more, in 17 cells against 18. The
lane's RTL is unchanged, but synthesis mapped lane 0 differently and the layout
sized fewer of its cells. Release 1.0's layout had upsized 12 of the 18 (among
them three fa_1 to fa_2 and an a21o_1 to a21o_4), release 1.2's two of the 17.
The full adders take 6.29 ns against 6.66 ns, but the other gates take 2.71 ns
against 1.81 ns, mainly an a22o_2 with ten loads (0.63 ns) where release 1.0
had an a21o_4 (0.31 ns). The flow's own reports show that the gap had opened
before routing, since clk_core's setup slack at ss after the repair stage was
+0.706 ns against +1.231 ns in release 1.0.

3 Plan for the next base release
================================

The next speed grade starts from the next base release, so the crossing from
fft into pi is reworked there. None of the items below can be made in a
metal-only change. A flop's size, a placement rule, a tighter slew limit and
its repair and the clock tree all move base-layer cells, and a register stage
needs a clocked flop, on which the spare-cell path stops (run 26).

3.1 Launch flop and crossing
----------------------------

The 64 output registers of the FFT's last stage (out_q of both paths) are sized
to sdfxtp_4 after the scan swap, and the crossing's top-level cells are placed
with the lanes in pi, so that the bit crosses once, with one buffer at pi's
west edge. With only the flop changed to sdfxtp_4 in a timing session on run
25's database and parasitics, the path comes to +1.184 ns (sdfxtp_2 gives
+0.947 ns). Each flop grows by 3.75 um2. Hold from these flops into the lanes
is +0.239 ns at ff in run 25 and must be checked again on the new layout.

3.2 Maximum transition
----------------------

The constraints set 1.5 ns on every net, the Liberty's own limit, which lets
the flop's 1.16 ns edge pass. The next base release sets 0.75 ns in the func,
shift and flow constraints. At ss each receiver on this path (bufinv_8, inv_2,
nand2_1, fa_2 and buf_4 at their loads here) takes 0.18 to 0.25 ns longer from
a 0.75 ns edge than from a 0.2 ns edge, and 0.27 to 0.45 ns longer from a 1.16
ns edge. The limit therefore keeps the cost of a slow edge in the next cell to
about half the 0.4 ns setup uncertainty. It also holds an sdfxtp_1 to about 50
fF, where its clock-to-Q is 1.18 ns against 1.49 ns at 79 fF. On this path the
flop's delay and the buffer's penalty would fall by about 0.43 ns, less the
delay of any buffer that the repair adds. In run 25, 1,390 of 48,775 cell
outputs exceed 0.75 ns at ss and 4,407 exceed 0.6 ns, the figure at which the
repair acts with its 20% slew margin, so the limit asks for real repair work,
whose area and run time a trial build must show.

3.3 Clock arrival from fft to pi
--------------------------------

The capture lead of about 0.36 ns is counted in the budget of every path from
fft into pi, not removed in the clock. Only 0.05 ns of it is skew. Feeding the
east arm from the stem would add a credit of about 0.03 ns (10% of the stem's
0.28 ns) and cost pi the stem's delay, which release 1.2 took off its insertion
delay. A later leaf for the lanes' squarer registers would move the loss onto
the paths out of them (+1.209 ns at ss, to power_q[31]) and cut the hold from
the FFT (+0.239 ns at ff), so it is not proposed.

3.4 Register stage at the power accumulator's input
---------------------------------------------------

The lane's arithmetic takes 9.00 ns, and the capture lead, setup time and
uncertainty less the credit take 1.17 ns, which leaves 3.16 ns at 75 MHz for
the flop and the crossing. They take 2.74 ns as built and 1.98 ns with the
sdfxtp_4, so the budget does not call for a register stage at 75 MHz. With the
uncertainty at 3% of the period the path allows about 77 MHz as built and about
82 MHz with the sdfxtp_4. A faster grade needs the stage, which registers each
lane's pixel_valid, pixel_index, pixel_re and pixel_im and the shared
pixel_first. It costs 87 flops (about 2,290 um2 as sdfxtp_1, 0.4% of the cell
area) and one cycle from an FFT output to its image write, so the readout
starts a cycle later and the column pass's hold (Design Specification, section
3.7) grows by one cycle, which the frame budget absorbs. The new flops join
pi's scan chains, which stay under 1,000 flops (843 at most today). It is an
RTL change after the freeze, with this record as its reason. Note that the next
paths of run 25 lie within 0.22 ns of this one (+0.531 ns from u_grid_ports,
+0.539 ns from grid bank 3's read data and +0.639 ns inside the FFT), so a
faster grade meets them as well.

4 Not checked
=============

No layout was built with any item of the plan, and the 0.75 ns limit was not
tried. The timing sessions changed only the launch flop, on run 25's wires
and parasitics. Only the worst path of each release was split into items, and
lane 1 and the other out_q bits were not. Hold at ff was read only for the
paths named above. Run 13's own report was not read. Run 15's rebuild of
release 1.0 has a routed DEF of run 13's size (110,784,218 bytes) and run 13's
setup and hold slacks.
