..
   ===========================================================================
   06-clock-trials.rst  Routed trials of the rebuilt core clock
   ===========================================================================

=========================================
Runs 06 to 12: routed clock trials
=========================================

Runs 05 and earlier missed the core insertion delay (4.499 ns at
ss_100C_1v60 against 3.5 ns) and the skew (0.882 ns against 0.6 ns). Every
section of that clock was slower than its budget: the mux2_4 drove 265 um of
met4 (0.483 ns), the far-west arm passed two clkbuf_16 in series, each gate
drove the first level of its tree directly, and the trees' upper levels ran
at 0.3 to 0.4 ns of slew. Delay pads balanced the taps on one build and lost
the balance on the next.

The clock was rebuilt at the clock-tree stage, judged there on estimated
wires at all three corners, and then routed five times as trials, each from
an empty build folder of a copy of the working tree. Each trial was measured
on its routed database with parasitics extracted at each corner, in a
scratch timing session with the layout flow's constraints and every clock
propagated. The trunk record and the sign-off command were not run on these
trials. The figures below are the core sinks' latest arrival and skew, SRAM
clock pins included.

=== ==================================================== ============= ======= ======= ======= =============
Run Change                                               ss latest     ss skew tt skew ff skew tt clock slew
=== ==================================================== ============= ======= ======= ======= =============
05  before (trunk record of the sign-off run)            4.499         0.882   0.447   0.264   0.161
06  mux2_8 under the pin, arms straight from the root,   3.574         0.961   -       -       -
    region drivers, four-stage SRAM write clock chains,
    inverters in the trees
07  five-stage chains, three corners at the tree stage,  3.391         0.608   0.337   0.212   -
    ECO stage of its own
08  clkinv_4 and clkinv_16 pair on each arm              3.243         0.463   0.261   0.175   0.150
09  chains balanced with the taps, SRAM pins counted     3.235         0.380   0.216   0.143   0.143
    once
10  leaves aimed at 0.16 ns instead of 0.20 ns           3.427         0.609   0.349   0.231   0.113
12a run 10 balanced again on extracted wires in the ECO  3.796         0.593   0.315   0.200   -
    stage, stages ahead of the gates
12b as 12a, SRAM chains counted with their gate's stages 3.546         0.336   0.179   0.120   -
12c stages ahead of each region's driver, after the gate 3.441         0.235   0.160   0.122   0.113
=== ==================================================== ============= ======= ======= ======= =============

Run 06 showed why the routed clock lags the estimate. The met5 arms came to
0.25 to 0.29 fF/um once extracted (east arm 0.307 pF for 1,132 um), because
the track lies between two straps and over the met4 straps, while the
estimate prices met5 at 0.154 fF/um. The east arm's slew reached 0.47 ns at
the pi gate, and the pi tree gained 0.39 ns from estimate to routing against
0.14 to 0.21 ns in the other regions. The SRAM write clock chains arrived up
to 0.6 ns early (2.612 ns). Neither a layer capacitance set for met5 nor the
extraction rules changed the estimate of the arms, so the arms were made
faster instead: an inverter pair drives 0.44 pF faster than a clkbuf_16
(run 08, arms 0.48 to 0.66 ns after the mux against 0.48 to 0.77 ns).

Run 08 also stopped once in detailed routing on a signal net that the router
led over met5. The top layer is now checked after the ECO stage, which routes
such nets again below met5. Its clock pin slew at the typical corner reached
0.1502 ns on 21 clock pins of the output FIFO's words, which led to the leaf
aim of 0.16 ns in run 10.

Run 10 met the clock pin slew with room (0.113 ns at the typical corner),
but the tree builder gave pi a slower tree than in run 09, and routing added
0.45 ns to it against 0.10 ns to iw, so the balance chosen on estimated
wires left 0.609 ns of skew (the figures of run 10 are those of the review,
CR-3). Runs 12a to 12c rebuilt run 10 from its clock stages, which gave the
same trees, with a balance on the slow corner's extracted wires in the ECO
stage. In 12a the stages went ahead
of the gates, which also moved the SRAM chains on the gates' outputs, so
the iw chain overshot to 3.796 ns. In 12c the stages of a gated region go
ahead of its driver, and the chains are balanced apart. Its skew is 0.235,
0.160 and 0.122 ns at ss, tt and ff, and the latest sink is a pi flop at
3.441 ns, which has no stage.

A trial with pi's sinks split between two drivers (estimated at the
clock-tree stage only) made pi's tree about 0.15 ns faster, but the tree
builder then gave sg a tree 0.3 ns slower, so it was dropped.

The ECO stage of runs 07 to 09 left setup slack of +0.86 to +1.07 ns at the
slow corner and hold slack of +0.074 to +0.128 ns at the fast corner, the
least on a scan link, on the slow corner's extracted wires. Run 12c left
+1.113 ns of setup slack and +0.059 ns of hold slack, and the regional
enables +8.31 (pi) to +9.14 ns (iw).
