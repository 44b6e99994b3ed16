.. ------------------------------------------------------------------------------
.. r03_closed_route.rst   Routed layout with the fixes of r02
.. ------------------------------------------------------------------------------

=======================================
r03 Routed layout with the fixes of r02
=======================================

1 Run
=====

``make final`` at 8 threads at commit c60adf9 for the RTL and the flow of the
commits that follow it, with the fixes that r02 and its sign-off called for.

.. table:: Changes from r02

   ========================================== ================================================
   Change                                     Cause in r02
   ========================================== ================================================
   Reset bypass as an AND with test_mode      crossings: rst_n reached reset_stage in operation
   Core sized with the macros at their area   starting utilization 58.2% against 62%
   Ring spacing 1 um on M8 and M9             4 router markers, wide-metal spacing
   clk pin on an M5 track                     1 router marker, off-grid wire
   Clock nets above the leaves named for M6   38 nets with wire on M2 to M5
   and M7
   test_mode and scan_en free in repair       16 pins of the test_mode net at 155 ps
   No tap column in the macro field           2.24% VSS drop at a tap in the bank channel
   ECO stage on the routed database           router markers left by the routed repair
   ========================================== ================================================

2 Results
=========

The figures come from build/flow/synth.log, floorplan.log, place.log,
cts.log, global_route.log, eco.log and the layout checks.

.. table:: Figures of r03

   ================================== ===========================================
   Figure                             Value
   ================================== ===========================================
   Synthesized cells                  175,340 (38,928 registers), 29,774 um2
   Core                               293.76 x 183.60 um, 1.6:1
   Starting utilization               61.1% (cells and macros over the core)
   Placed cells                       212,188, 20.4% SLVT, setup +7.3 ps
   Clock tree                         52 gate copies, 247 delay buffers,
                                      leaf roots 361.9 to 383.1 ps
   Clock nets on M6 and M7            609 above the leaf buffers
   Global route                       no overflow, 1,380,717 um
   Setup at SS, flow extraction       -2.1 ps, TNS -3.5 ps
   Hold, both corners                 +7.7 ps
   Router markers                     2 (M2 end-of-line keep-out)
   Design area                        36,815 um2, 68% of the core
   ================================== ===========================================

Before its repair the ECO read -17.3 ps of hold with the test controls free:
scan shift paths that the case analysis of operation had hidden from the
routed repair. The repair closed them. Two markers on M2 between a scan
flop's QN net and its scan_en buffer net came back after three reroutes; the
ECO then moved and resized the flop, after which the markers stayed at the
same place, so they belong to a neighbouring pin pair that the ECO's choice
of cell does not reach. The timing round behind that change left setup at
-2.1 ps.

3 Sign-off checks
=================

``signoff run`` with ``--only crossings,slack,electrical,clocks,ir`` (and
the checks that these need) ran on r03 with ``-j 3``. The whole sign-off did
not run on r03.

::

   PASS  crossings    8 of 8 items passed, 362 s
   PASS  electrical   13 of 13 items passed, 2513 s
   PASS  slack        36 of 36 items passed, 2524 s
   PASS  sdc          23 of 23 items passed, 742 s
   FAIL  ir           1 of 2 items passed, 4562 s
           fail drop/VDD: 2.4916 % (at most 2), 17.4 mV at clock_tap_8 (68.85, 119.07)
   PASS  clocks       16 of 16 items passed, 7023 s
   SIGNOFF FAIL tge (not signed off): 4 passed; failed: ir

.. table:: Sign-off figures before and after

   ====================== ================== ==================
   Figure                 r02                r03
   ====================== ================== ==================
   crossings              6 of 9             8 of 8
   Slew over 120 ps       16 pins, 155 ps    none
   Setup at SS            +12.7 ps           +1.4 ps
   Hold at FF             +5.8 ps            +7.5 ps
   Static drop            VSS 2.24%          VDD 2.49%
   ====================== ================== ==================

Moving the west tap column out of the bank channel moved the worst drop to a
tap east of the window memories, on the other rail. The drop gathers where a
tap, its delay chain of BUFx12f buffers and its gate copies stand together,
and the grid was derived for 60 mW against the 183 mW that the workload
reads. The next step is a grid for the measured power, with a strap pair
through every tap column, and lighter links inside the delay chains. The
figures rest on the typical-only macro models and are estimates.

The flow's extraction reads -2.1 ps of setup where the sign-off reads
+1.4 ps, and the two router markers and the 0.2 and 0.4 um of clock wire off
M6 and M7 stay in signoff/pending.
