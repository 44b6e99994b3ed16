.. ------------------------------------------------------------------------------
.. r08_closure.rst   Outline, grid, clock tree and timing closure runs
.. ------------------------------------------------------------------------------

===============================================
r04 to r08 Outline, grid, clock tree and timing
===============================================

1 Runs
======

Five layouts were built with ``make final`` at 8 threads from the frozen RTL
(commit c60adf9), each with the flow of the commit named in the table. r04
took the new outline, grid and V1 keep-outs, r05 a new clock tree structure,
r06 the grid pitch that the IR drop of r05 called for, r07 took r05's clock
tree structure out again, because the equivalence proof of r06's netlist
failed on it, and r08 went back to BUFx12f delay chains, because r07's BUFx6f
chains left clock slew over the limit. r08 is the layout that ``make final``
builds.

.. table:: Changes from r03

   ===== ======= ======================================================= =====================================================
   Run   Commit  Change                                                  Cause
   ===== ======= ======================================================= =====================================================
   r04   fa381ea die at 1.6:1 (304.56 x 190.08 um)                       the die was 1.573:1, the core 1.6:1
   r04   fa381ea strap pairs every 8.68 um, stacks of five cuts a level  DRC M7.W.2 and V6.S.1-2-3 at the 1.6 um stacks,
                 at a 114 nm pitch                                       2.49% drop on VDD
   r04   fa381ea tap columns between the two straps of a pair            the drop sat at the taps
   r04   fa381ea V1 keep-outs around the full adders' own cuts            DRC V1.S.2, router V1 18 nm from a cell's V1
   r05   f0d220b four cuts a level                                       five made the M5 pad 480 nm wide (M5.W.3)
   r05   f0d220b open gates, a gate copy at every tap, BUFx6f chains     the latest leaf root reached other taps' registers
   r06   9ea4d6d strap pairs every 6.944 um, a VSS strap at the window   r05's sign-off: 2.13% VSS drop at the window
                 column's west edge                                      memories
   r06   9ea4d6d ECO and reports time the extraction (-for_timing),      the flow's slacks came from estimates
                 3 ps correlation margin
   r07   883e9d2 no open gates, a gate copy only for eight registers or  equivalence of r06: the macros' clock pins behind
                 more, as in r03                                         an open gate differ from the RTL's (exit 1)
   r08   6a62a89 BUFx12f delay chains again                              r07: 62.6 ps of clock slew at the first leaf
                                                                         buffers behind BUFx6f chains
   ===== ======= ======================================================= =====================================================

2 Results
=========

runs/r08_final.png shows the routed layout of r08, and
runs/r08_placed_density.png and runs/r08_placed_congestion.png the cell
density and the estimated routing congestion of its placement, which r06
shares (the flow's picture step on placed.def).

The figures come from floorplan.log, place.log, cts.log, global_route.log,
eco.log, the layout checks and the sign-off runs named in each row.

.. table:: Figures of r03 to r08

   ================================== ================== ================== ================== ==================
   Figure                             r03                r05                r06                r08
   ================================== ================== ================== ================== ==================
   Die                                302.40 x 192.24    304.56 x 190.08    304.56 x 190.08    304.56 x 190.08
   Die aspect                         1.573              1.602              1.602              1.602
   Strap pair pitch                   17.36 um           8.68 um            6.944 um           6.944 um
   Starting utilization               61.1%              61.3%              61.3%              61.3%
   Placed cells                       212,188            211,651            211,643            211,643
   Gate copies and open gates         52 and 0           58 and 10          58 and 9           53 and 0
   Delay buffers                      247 (BUFx12f)      131 (BUFx6f)       258 (BUFx6f)       242 (BUFx12f)
   Latest leaf root at SS, tree       395.7 ps (r04)     357.0 ps           381.6 ps           383.2 ps
   clk latency at SS, mean            357.0 ps           324.6 ps           352.6 ps           354.4 ps
   clk skew at SS, registers/all      34.4 ps            32.2 / 39.0 ps     27.1 / 28.5 ps     27.7 / 33.9 ps
   Clock nets off M6 and M7           2                  0                  0                  0
   Global route overflow              0                  0                  0                  0
   Router markers                     2                  0                  0                  0
   Setup at SS, flow                  -2.1 ps (estimate) +11.1 ps           +14.8 ps           +15.0 ps
   Hold, flow                         +7.7 ps            +5.8 ps            +6.1 ps            +7.1 ps
   Setup at SS, sign-off              +1.4 ps            +16.2 ps           +16.7 ps           not run
   Hold at FF, sign-off               +7.5 ps            +6.5 ps            +6.4 ps            not run
   Drop VDD / VSS, sign-off           2.49/2.24% (r02)   1.65% / 2.13%      2.06% / under 2%   not run
   Clock tree cell power, sign-off    27.7 mW            26.4 mW            not read           not run
   Delay chain power, sign-off        1.98 mW            0.59 mW            not read           not run
   ================================== ================== ================== ================== ==================

The clock tree of r05 started every leaf tree at a gate on its tap, with a
copy of each unit gate at every tap that serves any of its registers, and
the ungated registers of a tap behind an open gate, an ICG whose enable is
tied high. The latest leaf root came down from 395.7 ps (r04) to 357.0 ps and
the delay buffers from 299 to 131. In r06 the tap columns moved with the new
strap pitch and the latest root rose to 381.6 ps with 258 delay buffers. The
equivalence proof of r06's last netlist against the synthesized one then
failed: with the clock gates read as enables, in modes settled and replace,
it found the macros' clock pins different (exit 1), because behind an open
gate they hang on a latch's output where the RTL has clk, and register by
register it left the open gates and the gate copies unpaired (exit 2). The
sign-off's own equivalence check passed on r05 and r06. r07 took the open
gates and the single-register copies out, and its BUFx6f chains then left
62.6 ps of clock slew at the first leaf buffers of tap 14, against 50 ps, so
r08 went back to BUFx12f links. Balancing by structure therefore stays open:
r08 has 242 delay buffers, five fewer than r03. A per-tap table of
insertion delay was not produced; the figures above are the balance step's
and the latency check's.

3 Timing of the flow against the sign-off
=========================================

The -2.1 ps of r03 did not come from the extraction. In the router's timing
sessions a plain ``extract_parasitics`` leaves timing on the estimates it had,
and only ``-for_timing`` (or writing and reading the SPEF) brings the
extraction in. The ECO's first round and the last reports were judged on those
estimates: on r05 they read setup +28.7 ps and hold -19.0 ps, against +11.1
and +5.8 ps on the extraction. The ECO and the reports now time the
extraction, and the ECO with that change rebuilt r05's final DEF unchanged.

On the same r05 layout the flow's extraction gives 11.7% more net capacitance
than the sign-off's (median ratio 1.115 over 68,750 nets above 0.5 fF) and
its worst slacks are the lower ones. Endpoint by endpoint it still read more
slack than the sign-off's parasitics at 103 of 5,171 setup endpoints, by up
to 2.7 ps, and at 945 of 4,794 hold endpoints, by up to 2.6 ps. The ECO
therefore stops unless both worst slacks keep a 3 ps correlation margin.

The table gives the five worst setup paths of r08 at SS on the flow's
extraction, in operation with the end-of-life derates.

.. table:: Worst setup paths of r08

   ======================================= ========================================= ========
   Start                                   End                                       Slack
   ======================================= ========================================= ========
   lane[0].u_interp.offset[4]              lane[0].u_interp.u_farrow.a3[8]           15.0 ps
   lane[0].u_interp.offset[4]              lane[0].u_interp.u_farrow.a3[9]           15.6 ps
   lane[0].u_interp.offset[4]              lane[0].u_interp.u_farrow.a3[10]          16.0 ps
   lane[0].u_interp.offset[4]              lane[0].u_interp.u_farrow.a3[6]           19.3 ps
   lane[1].u_interp.phase_q[0]             lane[1].u_interp.pass1_phase[32]          20.1 ps
   ======================================= ========================================= ========

The worst path of r08 runs from the launch clock at 355.9 ps through the
flop (59.8 ps), three repair inverters that drive the offset to 17 loads
(51.5 ps), the tap select of the Farrow filter (AND2, inverter and OA222,
84.5 ps), and 17 stages of the product's adder logic (327.7 ps) to the D pin
at 942.3 ps. The capture clock arrives at 287.7 ps with 20.8 ps of
reconvergence credit, less 21.0 ps of uncertainty and 20.1 ps of setup time.

The worst path of r06, for comparison, runs from the launch clock at 351.5 ps through a flop (68.0
ps), an XNOR and an XOR (70.9 ps), and a carry chain of nine FAx1 stages with
three repair inverters and a buffer between them (458.0 ps), to a MAJx2 and an
XNOR2 (57.8 ps) at 974.2 ps. The capture clock arrives at 291.5 ps with 53.0
ps of reconvergence credit, less 21.0 ps of uncertainty and 24.5 ps of setup
time.

4 Grid and IR drop
==================

r04's DRC windows (23 of 128 of a sign-off run stopped early, on r04's GDS)
showed no V1.S.2, M7.W.2 or V6.S.1-2-3 marker, and a new rule, M5.W.3, at the
480 nm M5 pads of the five-cut stacks. r05 uses four cuts a level. r05's
sign-off ran with r04's GDS, because ``make`` had left final.gds in place
(final.def had no recipe of its own); its lvs failed on the moved cells, and
its drc judged r04's GDS, so neither counts. Placement, routing, power and
DEF targets are now grouped targets of their stage.

r05's ir check read 1.65% on VDD and 2.13% on VSS, both at the window
memories (11.6 and 14.9 mV at 0.70 V), and no other node over 1.8%. Each
window memory then lay under one strap of each net, the VDD strap over its
center and the VSS strap 1.3 to 2.9 um west of it. In r06 each window memory
lies under two VSS straps and one VDD strap, 0.8 to 2.4 um west of its
center. r06 read VSS under 2% and VDD at 2.06% (14.4 mV), again at the window
memories. The drop there follows the distance from the straps to the node at
the macro's center, where the analysis draws the macro's current, more than
the number of straps. A strap of each net over each window memory's center,
or more cuts in the M4 to M9 stacks there, is the next step. r08 has r06's
grid, so r06's figures stand for it until a sign-off runs on r08.

5 Sign-off checks of r06
========================

The layout checks of the sign-off (placement, grid, macros, routing, power,
ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, crossings,
equiv and gatesim) ran on r06 from a clean checkout of commit 9ea4d6d. The
table gives those that had ended when this record was written.

.. table:: Sign-off checks of r06

   ============ ======= ===================================================
   Check        Verdict Figure
   ============ ======= ===================================================
   placement    pass    4 of 4 items
   grid         pass    7 of 7 items
   crossings    pass    8 of 8 items
   equiv        pass    6 of 6 items
   lvs          pass    7 of 7 items
   macros       pass    11 of 11 items
   electrical   pass    13 of 13 items
   parasitics   pass    3 of 3 items
   slack        pass    36 of 36 items, setup +16.7 ps at SS, hold +6.4 ps
                        at FF, in func
   corners      pass    11 of 11 items
   power        pass    4 of 4 items
   ir           fail    VDD 2.06% (14.4 mV) at the window memory of lane 0
   ============ ======= ===================================================

drc had judged 32 of its 128 windows. No V1.S.2, M7.W.2, V6.S.1-2-3 or
M5.W.3 marker was left there, but six rules beyond the stock ones were:
GCUT.AUX.1 (118, at the east end of the rows near x 295.33), M4.W.5 (66) and
M2.A.1 (10) at small router pads near x 166.4, M4.S.2 (22), M5.W.5 (8) and
M3.A.1 (2). Their causes were not found in this run. clocks, routing, sdc
and gatesim had not ended, and the whole sign-off
with its record did not run on r06 or r08. r08 differs from r06 in its clock
tree (no open gates, BUFx12f chains), so none of these figures is r08's.

6 Ageing of r08
===============

``make ageing`` ran on r08 (runs/r08_ageing.txt). At SS ageing costs 43.2 ps
of setup slack in func (58.2 ps fresh, 15.0 ps aged) and 19.0 ps in shift,
and leaves the worst path where it was (lane[0].u_interp.offset[4] to
lane[0].u_interp.u_farrow.a3[8]). Hold at FF fresh is +7.1 ps in both modes.
The worst clock transition at SS is 44.4 ps against 50 ps and the worst data
transition 100.9 ps against 120 ps. The clock check passes at both corners and
modes, with no clock net above the leaf buffers off M6 and M7.
