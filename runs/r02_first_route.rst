.. ------------------------------------------------------------------------------
.. r02_first_route.rst   First clock tree, routing and full sign-off
.. ------------------------------------------------------------------------------

=================================================
r02 First clock tree, routing and full sign-off
=================================================

1 Run
=====

``make final`` on the trial netlist of r01, with the clock tree, global and
detailed routing, routed repair and the GDS merge added. The scripts were
those of the commit that records this run, except for three later fixes that
r03 carries: the core was sized with the macro halos counted, the M8 and M9
ring had 0.5 um of spacing, and the clk pin was not snapped to an M5 track.
The whole sign-off then ran on this layout with ``-j 4``.

2 Clock tree
============

The H-tree of the specification was built by flow/clock_tree.tcl with 32
buffers (root, center, 2, 4, 8 and 16 taps), the 3,801 ungated sinks moved to
their nearest tap, and 47 copies of the ten unit clock gates, one for each tap
that serves eight or more of a gate's registers. The tree builder then made
the leaf trees below the 16 taps and the 57 gates.

The first tree missed badly. The table gives the trials on the placed
database of r01, at the slow corner.

.. table:: Clock tree trials

   ========================================= ===================== ============= ==============
   Trial                                     Leaf roots, latest    Setup skew    WNS after repair
   ========================================= ===================== ============= ==============
   Leaf trees only                           219 to 457 ps         229 ps        -192 ps
   Delay chains of BUFx4                     overshoot to 2,633 ps
   Delay chains of BUFx12f                   overshoot to 859 ps
   Chains sized by each root's own link      overshoot to 604 ps
   Gates back on their tap nets              358 to 380 ps         (gate enables) 0 ps
   ========================================= ===================== ============= ==============

The tree builder balances each leaf tree on its own, so a gated tree came
about 150 ps later than an ungated one. Delay chains on the early roots at
first overshot the target. The cause was that the tree builder had hung most
gate copies behind a leaf buffer of their tap, so a chain on the tap's own
registers delayed the gated trees below it too. With every gate moved back
onto its tap net, the balance converged in four rounds with 208 delay
buffers. The setup skew that the timer still reports is between the enable
registers and the gate clock pins, which sit at the top of their trees. The
latency check read 328.5 to 366.9 ps at the register clock pins of clk, a skew
of 38.5 ps.

3 Routing
=========

Global routing ended with no overflow, and detailed routing took 77 s on 8
threads. The routed repair left setup at 0.0 ps and hold at +4.3 ps on the
flow's extraction. The router's checker left five markers.

.. table:: Router markers of r02

   ========================== ===== ============================================== ==========================
   Marker                     Count Cause                                          Fix in r03
   ========================== ===== ============================================== ==========================
   Metal spacing, M8 and M9   4     1 um ring wires 0.5 um apart, the rule is 1 um ring spacing of 1 um
   Right way on grid, M5      1     clk pin between two M5 tracks                  pin on the nearest track
   ========================== ===== ============================================== ==========================

The clock layer check found 38 nets above the leaf buffers with wire on M2 to
M5 beyond the 1 um pin allowance, the worst with 23.8 um. The range of
``set_routing_layers -clock`` left them to the router, so r03 names every net
of the clock network above the leaf buffers with ``set_net_routing``.

The floorplan sized the core with the macro halos counted, so the starting
utilization came to 58.2% by the specification's definition, against 62%.
r03 counts the macros at their own area.

.. image:: r02_final.png

4 Sign-off
==========

``signoff run signoff/tge.toml -j 4`` on this layout took 2 h 28 min and
ended in SIGNOFF FAIL: 24 checks passed and crossings, electrical, ir, drc
and record failed. Setup and hold passed in both modes at both corners
(worst setup +12.7 ps, hold +5.8 ps), and so did bench, coverage, mutants,
equiv, rtl, gatesim, clocks, routing, lvs and power. The report's main lines
follow.

::

   FAIL  crossings    6 of 9 items passed, 622 s
           fail other/rst_n: rst_n, reg_rst_n: matches no crossing that an earlier entry has not taken
           fail reset/rst_n: rst_n to reset_stage: stage 1 of 2 (reset_stage) must feed one flip-flop
                of its own clock and nothing else, and feeds reset_input, reset_lane[0], reset_lane[1] and 6 more
           fail synchroniser/u_regs.acknowledge_level: u_regs.main_reset_flag: matches no crossing
   FAIL  electrical   11 of 13 items passed, 3079 s
           fail slew/func/SS: 16 pins over; worst load_slew71482/A 0.1554 ns (at most 0.12)
   PASS  slack        36 of 36 items passed, 3108 s
   PASS  power        4 of 4 items passed, 3470 s
   FAIL  ir           1 of 2 items passed, 5007 s
           fail drop/VSS: 2.24 % (at most 2), 15.7 mV at clock_delay61394 (36.396, 167.4)
   FAIL  drc          3 of 6 items passed, 8491 s
           fail rule/M7.W.2: 2909 of 'Max. horizontal width of M7 : 640nm' at (59.84, 88.51)
           fail rule/V1.S.2: 2754 of 'Min. corner-to-corner spacing between two V1 instances'
           fail rule/V6.S.1-2-3: 58560 of 'Min. spacing between V6 : 45nm' (in the grid's via arrays)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for tge
   figures: synth_cells=1.7695e+05 cell_area_um2=32711 wire_length_um=1.0041e+06 power_mw=183.25
            setup_slack_ns=0.012725 hold_slack_ns=0.005775 throughput_gsps=1.6722

.. table:: Causes and fixes

   ============ ================================================== =========================================
   Check        Cause                                              Fix
   ============ ================================================== =========================================
   crossings    synthesis built the reset bypass mux with a        AND with test_mode (r03), entries that
                consensus term, so rst_n reached reset_stage;      match the netlist
                two entries matched nothing
   electrical   the gate copies lengthened the test_mode net,      repair with the test controls free (r03)
                which the case analysis hid from repair
   ir           183 mW against the grid's estimate of 60 mW, and   no tap column in the macro field (r03);
                a tap with its delay chains in the bank channel,   the grid's pitch is not yet redone
                whose rows reach one VSS strap
   drc          the M2 to M9 and M4 to M9 via stacks of the grid   open: the grid's stacks need narrower
                leave M7 pads wider than 0.64 um and V6 arrays     pads and a wider cut pitch
                at 34 nm; V1 corner spacing at the rail vias
   record       no run has been made with ``--record``             open
   ============ ================================================== =========================================

The static drop rests on the typical-only macro models and the 2.0 and
1.5 mW macro figures, so it is an estimate. The DRC ran on 128 of the die's
640 windows, as the command does by default.
