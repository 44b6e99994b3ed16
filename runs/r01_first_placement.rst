.. ------------------------------------------------------------------------------
.. r01_first_placement.rst   First synthesis and placement at full size
.. ------------------------------------------------------------------------------

=============================================
r01 First synthesis and placement at full size
=============================================

1 Run
=====

``make place`` at commit 9c48881, on the full RTL at four lanes, with the
690 ps clock, scan flops, unit clock gates, the end-of-life derates and 21 ps
of setup uncertainty. The early sign-off ran on the placed DEF.

2 Results
=========

The figures below are read from build/flow/synth.log, floorplan.log,
place.log, the floorplan check and the early sign-off report.

.. table:: Figures of r01

   ================================== ===========================================
   Figure                             Value
   ================================== ===========================================
   Synthesized cells                  176,964 (38,928 registers), 29,903 um2
   Core                               302.40 x 187.92 um, 1.6:1
   Starting utilization               62.2% (cells and macros), 65.7% with halos
   Placed cells                       212,196, of which 18.8% SLVT
   Worst setup slack at SS            +35.5 ps, TNS 0
   Slew over 120 ps                   3 pins at 148 ps (tap register nets of lane 3's accumulator)
   Scan chains                        15 of 2,589 to 2,590 flops on clk, one of 81 on reg_clk
   Early sign-off                     lock, placement, sdc, constrained, exceptions pass
   ================================== ===========================================

Before repair the worst path ran from ``lane[0].u_interp.offset`` through the
Farrow tap select to ``u_farrow.a3``, 131 ps late in about 25 logic levels.
Timing-driven placement and repair closed it. The interpolator's pass 1 start
has no spare cycle in its 16-cycle start phase, so an extra stage there would
need the start phase lengthened.

The density picture below (placement density, 0.4 um a pixel) shows the bank
field on the west with its channel and the window memory column, and an even
density over the lane bands and the solver column.

.. image:: r01_placed_density.png

3 Diagnosis
===========

The design is 2.2 times the planned 80,000 placed cells. The solver came to
about 44,000 cells against 7,000, because the full-matrix elimination needs
two float units to solve four segments in 240 cycles, and four segments'
matrices stay live. The accumulators came to about 11,000 each against 5,200:
the 629 bits of sums and their holding copy are kept registers whose enables
stay multiplexers. The register port came to about 10,000 against 2,500,
because it holds staged, pending and active configuration sets for eight
tracks, a live status and a snapshot.

4 Not checked
=============

Region densities of the bank field and the lane and solver regions (design
review R9 and R10) were judged from the picture only; the floorplan check does
not yet report them. Hold, routing and IR drop are not run before the clock
tree.
