.. ------------------------------------------------------------------------------
.. r09_closure.rst   Grid pitch for the window memories, Liberty derates, sign-off
.. ------------------------------------------------------------------------------

======================================================
r09 Grid pitch, Liberty derates and the whole sign-off
======================================================

1 Runs
======

r09 was built with ``make final`` at 8 threads from the frozen RTL (commit
c60adf9) with the flow of commit 400f7f0, which differs from r08's
(6a62a89) in one setting: six strap pairs a bank column in place of five.
The later commits of this record change the views, checks, reports and the
GDS writer's time stamps, and rebuild the same final DEF (checked by its
MD5 sum, 573a53dd..., in a second build and in a clean clone at commit
eb3bbaf). r09 is the layout that ``make final`` builds.

r09a is a trial of the clock tree on r09's flow (section 3). It is rebuilt
by ``TGE_OPEN_GATES=1 make final BUILD_DIR=build/flow_r09a``, which gave the
same figures again (10 open gates, 259 delay buffers, setup +11.0 ps, hold
+5.2 ps); without the variable the flow builds r09.

.. table:: Changes from r08

   ===== ======= ======================================================= =====================================================
   Run   Commit  Change                                                  Cause
   ===== ======= ======================================================= =====================================================
   r09   400f7f0 strap pairs every 5.787 um (six a bank column)          r06: 2.06% VDD drop at the window memories, which
                                                                         had 18 VDD stacks under their one VDD strap
   r09   9a6968b derates added to the Liberty views' clock-to-output     the view writer applies the derates to input
                 arcs (flow/liberty_shift.py)                            constraints only (316 of 632 arcs off)
   r09a  (1)     open gates for the ungated registers of a tap, the      third structure to balance the leaf trees; the
                 macros left on the tap net                              first failed the equivalence proof on the macros
   ===== ======= ======================================================= =====================================================

(1) The trial's open gates stand in flow/clock_tree.tcl behind the setting
open_gates, which is off unless TGE_OPEN_GATES is 1.

2 Results
=========

runs/r09_final.png shows the routed layout of r09, and
runs/r09_placed_density.png and runs/r09_placed_congestion.png the cell
density and the estimated routing congestion of its placement (the flow's
picture step on placed.def). The figures come from floorplan.log, place.log,
cts.log, eco.log, the project's checks on the final database and the whole
sign-off of r09 (section 6).

.. table:: Figures of r08, r09 and r09a

   ================================== ================== ================== ==================
   Figure                             r08                r09                r09a (trial)
   ================================== ================== ================== ==================
   Die                                304.56 x 190.08    304.56 x 190.08    304.56 x 190.08
   Strap pair pitch                   6.944 um           5.787 um           5.787 um
   Straps (VDD and VSS)               84                 102                102
   Stacks on a window memory, VDD/VSS 18 / 38            36 / 38            36 / 38
   Starting utilization               61.3%              61.3%              61.3%
   Placed cells                       211,643            213,883            not read
   Gate copies and open gates         53 and 0           54 and 0           54 and 10
   Delay buffers                      242                250                259
   clk latency at SS, mean            354.4 ps           354.3 ps           357.0 ps
   clk skew at SS, registers/all      27.7 / 33.9 ps     29.7 / 31.4 ps     31.8 / 31.8 ps
   Clock nets off M6 and M7           0                  0                  not run
   Router markers                     0                  0                  0
   Setup at SS, flow                  +15.0 ps           +4.8 ps            +11.0 ps
   Hold, flow                         +7.1 ps            +7.4 ps            +5.2 ps
   Setup at SS, sign-off              not run            +9.1 ps            not run
   Hold at FF, sign-off               not run            +7.3 ps            not run
   Drop VDD / VSS, sign-off           not run            1.19% / 1.13%      not run
   Clock tree cell power, sign-off    not run            25.4 mW            not run
   Delay chain power, sign-off        not run            2.05 mW            not run
   ================================== ================== ================== ==================

The flow's setup slack fell from +15.0 ps in r08 to +4.8 ps in r09. The 102
straps take about 14 to 15% of the M3, M5 and M7 tracks against 12% with 84
(specification, section 9.2), and the worst path of r09 is a different one
(section 4). The flow keeps its 3 ps correlation margin, and the sign-off
reads +9.1 ps.

3 Clock tree
============

``make clock-taps`` walks each tap's subtree at SS in func mode and gives the
late arrival at the tap buffer's output, the spread of the clock pins below
it and the cells of its subtree. The table gives r08 and r09.

.. table:: Insertion delay under each tap at SS, ps

   ==== ========= ========= ========= ======== ========= ========= ========= ========
   Tap  r08 tap   r08 mean  r08       r08      r09 tap   r09 mean  r09       r09
        output              spread    delays   output              spread    delays
   ==== ========= ========= ========= ======== ========= ========= ========= ========
   0    184.8     349.3     24.9      7        191.2     358.6     16.4      9
   1    188.2     356.7     15.9      13       194.1     359.5     17.2      12
   2    187.9     349.4     8.3       10       191.1     354.0     9.5       19
   3    186.7     358.5     7.0       6        191.2     348.1     14.0      9
   4    187.3     360.0     33.2      18       193.3     353.9     24.1      16
   5    191.5     352.7     12.3      27       197.5     354.1     16.5      27
   6    192.5     351.2     10.2      24       194.4     355.1     16.7      26
   7    187.8     347.1     14.4      10       191.3     347.1     17.2      9
   8    187.0     350.2     28.6      13       193.8     359.6     22.4      12
   9    190.4     356.4     14.9      23       196.8     361.0     14.7      23
   10   193.3     352.2     15.2      24       196.9     354.9     14.3      26
   11   188.5     358.0     15.4      11       191.6     348.6     13.2      10
   12   184.7     359.1     30.1      10       191.5     357.1     28.1      8
   13   189.4     353.9     16.3      19       195.8     360.5     15.5      19
   14   190.9     359.6     18.1      18       194.7     351.2     20.6      17
   15   187.4     355.4     13.0      9        190.4     349.7     20.4      8
   all                                242                                    250
   ==== ========= ========= ========= ======== ========= ========= ========= ========

The skew of clk at SS is 31.4 ps over all clock pins in r09 (29.7 ps over
the registers), under the 50 ps limit. The clock tree cells draw 25.4 mW and
the delay chains 2.05 mW of the sign-off's power of r09 (section 6), against
27.7 and 1.98 mW in r03 and 26.4 and 0.59 mW in r05 (runs/r08_closure.rst).

Three structures were tried to balance the leaf trees without delay
buffers. r05 put every ungated register of a tap and its macros behind an
open gate and copied every unit gate to every tap: 131 delay buffers, but
the equivalence proof of the last netlist found the macros' clock pins
behind a latch where the RTL has clk (exit 1). r07 kept the tree of r03 with
BUFx6f delay chains: 62.6 ps of clock slew at the first leaf buffers. r09a
put only the registers behind open gates and left the macros on the tap
net, where the RTL has them: both steps of its equivalence proof passed
(exit 0; the last netlist against the synthesized one register by register,
with the clock gates read as enables), but its balance step needed 259 delay
buffers, more than r09's 250, because the gated trees that reach over several taps
set the latest root at 380.4 ps as before. None of the three is better than
r09 in both count and correctness, so balancing by structure stays open with
r09's 250 delay buffers as its best figure.

4 Timing
========

The table gives the five worst setup paths of r09 at SS on the flow's
extraction, in func mode with the end-of-life derates.

.. table:: Worst setup paths of r09

   ============================================== ================================================ ========
   Start                                          End                                              Slack
   ============================================== ================================================ ========
   lane[3].u_detector.expected[60]                lane[3].u_detector.u_backward_branch.branch[46]  4.8 ps
   lane[3].u_detector.expected[60]                lane[3].u_detector.u_backward_branch.branch[47]  7.9 ps
   lane[3].u_detector.expected[60]                lane[3].u_detector.u_backward_branch.branch[48]  8.3 ps
   lane[2].u_detector.u_forward_branch.branch[6]  lane[2].u_detector.u_forward.metric[6]           9.7 ps
   lane[3].u_detector.expected[60]                lane[3].u_detector.u_backward_branch.branch[45]  10.0 ps
   ============================================== ================================================ ========

The worst path runs from the launch clock at 357.1 ps through the flop
(53.9 ps), an inverter to seven loads (21.5 ps), a NAND2 (26.6 ps), a carry
chain of nine FAx1 stages with three repair buffers and a MAJx2 between them
(396.2 ps), and an OR4, AO21 and OA22 (110.8 ps) to the D pin at 966.1 ps.
The capture clock arrives at 296.8 ps with 21.4 ps of reconvergence credit,
less 21.0 ps of uncertainty and 16.3 ps of setup time. The sign-off's worst
setup slack of r09 is +9.1 ps at SS in func mode, and its worst hold slack
+7.3 ps at FF.

5 Grid, IR drop and DRC
=======================

A window memory's M4 supply pins are 8.17 um long. At the pitch of 6.944 um
they held three straps, two VSS and one VDD, and the VDD current of the
macro, 10.1 mA at 0.63 V, entered through the 18 stacks under that strap. At
5.787 um each window memory has one whole strap of each net and one more
that covers 0.69 um of its pins, enough for a full stack: 36 VDD and 38 VSS
stacks (counted on the floorplan's database). The sign-off's ir check of r09
reads 8.4 mV (1.19%) on VDD and 7.9 mV (1.13%) on VSS, both at the window
memory of lane 0, and passes on both rails.

The six rules that r06's DRC windows showed (runs/r08_closure.rst) were
read there from every marker of the deck's reports. Each window is cut with
a margin of 0.6 um, and every GCUT.AUX.1, M4.W.5, M2.A.1, M5.W.5 and M3.A.1
marker of r06 lies in that margin, where the cut leaves a gate cut without
its gate or a sliver of a wire, outside the window that the sign-off
judges. The M4.S.2 markers lie between a bank's signal pin and its own
supply pin, 24 nm apart in the macro's abstract, inside the bank's pin area.
r09's drc result is in section 6.

6 Whole sign-off of r09
=======================

The whole sign-off ran on r09 with ``--record`` from a clean checkout of
commit 400f7f0 at 4 jobs, with the views of that commit (the Liberty views
before the derate shift of section 8). The table gives
each check's verdict.

.. table:: Sign-off checks of r09

   ============ ======= ===================================================
   Check        Verdict Figure
   ============ ======= ===================================================
   lock         pass    2 of 2 items
   rebuilt      pass    8 of 8 items
   design       pass    14 of 14 items
   size         pass    2 of 2 items
   structure    pass    6 of 6 items
   placement    pass    4 of 4 items
   bench        pass    14 of 14 items
   grid         pass    7 of 7 items
   coverage     pass    3 of 3 items
   crossings    pass    8 of 8 items
   equiv        pass    6 of 6 items
   macros       pass    11 of 11 items
   lvs          pass    7 of 7 items
   electrical   pass    13 of 13 items
   parasitics   pass    3 of 3 items
   slack        pass    36 of 36 items, setup +9.1 ps at SS, hold +7.3 ps
                        at FF, in func
   corners      pass    11 of 11 items
   power        pass    4 of 4 items
   rtl          pass    7 of 7 items; 131 of 118,043 compare points rest
                        on 20,000 random cycles, not on a proof
   ir           fail    VDD 1.19% (8.36 mV), VSS 1.13% (7.92 mV), both at
                        the window memory of lane 0; the one failed item is
                        the open-item row of the drop, which had nothing
                        left to cover
   exceptions   pass    3 of 3 items
   constrained  pass    19 of 19 items
   clocks       pass    16 of 16 items
   sdc          pass    23 of 23 items
   gatesim      pass    20 of 20 items
   routing      pass    6 of 6 items
   drc          fail    no marker beyond the stock rules in 124 of the
                        die's 620 windows (132,818 in 16 stock rules, not
                        judged); the one failed item is the open-item row
                        of the DRC rules, which had nothing left to cover
   mutants      pass    28 of 30 caught (1 proved equivalent), 17 of 20 in
                        control logic (2 proved equivalent); survivors 12,
                        18, 92, 95 and 110, as in tb/README.rst, section 4
   goals        pass    7 of 7 items: latency 3,328 cycles, 1.6722
                        Gsample/s, die 57,891 um2 at 1.6023:1
   record       fail    the run wrote 17 figures to runs/signoff.csv; the
                        one failed item is the open-item row of the record
   frozen       n/a     the configuration freezes nothing
   antenna      n/a     the kit has no antenna rules
   levels       n/a     no macro is a hardened level
   faults       n/a     no planted fault is listed
   ============ ======= ===================================================

The run took 2 h 13 min at 4 jobs and ended in SIGNOFF FAIL on those three
rows alone: every check that judged the layout passed. The rows of the drop,
the DRC rules and the record are removed from signoff/pending, which keeps
only the project's own item on the clock balance, a row that the sign-off
does not read. The sign-off's figures: setup +9.08 ps and hold +7.30 ps,
183.06 mW, 991,211 um of wire, 32,953 um2 of cells, 156,776 timed endpoints
and 16 exceptions over 316 endpoints.

7 Ageing of r09
===============

``make ageing`` ran on r09. At SS ageing costs 45.5 ps of setup slack in func
(50.3 ps fresh, 4.8 ps aged) and 19.0 ps in shift, and leaves the worst path
where it was (lane[3].u_detector.expected[60] to
lane[3].u_detector.u_backward_branch.branch[46]). Hold at FF fresh is +7.4
ps in both modes. The worst clock transition at SS is 44.4 ps against 50 ps
and the worst data transition 103.2 ps against 120 ps. The clock check
passes at both corners and modes, with no clock net above the leaf buffers
off M6 and M7.

8 Liberty views
===============

The view writer applies the derates to the input constraints only, so the
clock-to-output arcs of the Liberty views of r08 were 9% short at SS (316 of
632 port arcs off). The view session now measures each output's late and
early arrival with the derates and without them, and flow/liberty_shift.py
adds the difference to that output's delay tables: 380 arcs a corner, by up
to 52.3 ps at SS. ``make check-liberty`` then passes on r09: 632 arcs at each
corner, worst difference 2.32 ps (within 2% of 560 ps) at SS and 0.81 ps at
FF. The shift is one number for each table, taken at the tables' first
point, so at loads far from it the arcs keep the writer's load slope without
the derate.
