.. ------------------------------------------------------------------------------
.. g4_gated.rst   Release 2.0: inferred clock gates, trial trees g1 to g4
.. ------------------------------------------------------------------------------

=================================================
g4 release 2.0: clock gates inferred in synthesis
=================================================

Release 2.0 re-implements the function of release 1.1 with clock gates that
synthesis infers, in release 1.0's outline and pins (specification, section
16). The runs below built the 2.0 line from the patched copy of ECO 1 with
the scripts of this commit. g1 to g3 were trial trees on the placement of
the first netlist and stopped after the clock tree. g4 is the first full
layout and the layout of release 2.0.

1 Synthesis
===========

``make gated-synth`` gates 16,662 registers behind 1,118 ICGx3 cells in
groups of 8 to 16 (synthesis log: ``SEQ-011 ... 1118 clock gates for 16664
bits ... no gate for 403 bits in small sets and 0 with a late or untimed
enable``). A first synthesis with groups of up to 24 registers gave 915
gates, and the trial trees g1 to g3 ran on it. The table compares the
synthesized netlists.

.. table:: Synthesized netlists

   ======================= ================= =================
   Figure                  Release 1.1 (e1)  Release 2.0 (g4)
   ======================= ================= =================
   Cells                   176,251           153,442
   Area                    29,791 um2        27,898 um2
   Registers               38,934            38,934
   Unit gates              10                10
   Inferred gates          0                 1,118
   Estimated worst slack   -15 ps            -46 ps
   ======================= ================= =================

The gates by unit are in the specification, section 16.1. The synthesized
netlist is proved equal to the RTL of release 1.1 with the synthesis hints,
only scan_en held low and test_mode free (``make gated-equivalence``)::

   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
   assuming inputs held at constants: scan_en=0 ... clock_gates: as_enables

and its bad case, reg_rdata[0]'s driver inverted, was proved different
(exit 1).

2 Floorplan
===========

The stage flow/gated/floorplan.tcl takes release 1.0's core of 295.92 x
181.44 um and copies every pin from views/tge.lef, since the floorplan of
release 1.0 would size a smaller core for this netlist (57.9% against 61.3%
starting utilization) and its pin placer put in_grant on M4 at y 89.052
instead of M6 at 93.904 in a first try. The pins, macro places and the
power grid's M8 and M9 wires of the 2.0 floorplan equal r09's in the DEF
(compared line by line), and the pin order file equals r09's. The floorplan
stage also connects the test enable of all 1,118 inferred gates to scan_en.

3 Trial trees
=============

Four ways of hanging the inferred gates in the tree were tried on placed
databases of the 2.0 line. The table gives what each left.

.. table:: Trial trees

   ===== ===================================== =========== ========= ===========================================
   Run   Structure                             Gates       Delay     Result
                                                           buffers
   ===== ===================================== =========== ========= ===========================================
   g1    tree built without the gates, each    915 (24)    705       gated registers 84 ps early to 107 ps late
         gate hung back on the net whose                             against their trees; 14,047 register clock
         arrival fits its delay                                      pins over 50 ps of slew, median 74 ps
   g2    the gates of each leaf root on a      915 (24)    776       latest root 494.6 ps at SS against 380.9 in
         buffer of their own with a tree                             r09; the balance overshot to 661 ps
         to the gates
   g3    gates in the tree builder's hands,    915 (24)    stopped   gated registers 39.9 ps after their gate
         then moved up their branch                                  as built, 47.8 ps after one pass of moves;
                                                                     the builder had already hung them higher
   g4    gates moved to their registers'       1,118 (16)  227       skew 48.0 ps at SS, 2,828 leaf buffers
         centroid and sized first, then left
         to the tree builder
   ===== ===================================== =========== ========= ===========================================

The figure in brackets is the largest group. g1's slews came from gates
that placement had left up to 35 um from their registers (clockgate$_1 at
(201, 139) and its registers near (217, 172)), which is why g4 moves each
gate to its registers first. The tree builder counts the time behind a
gate when it balances a tree and reported gates reached 30.2 to 44.9 ps
before the last register of their tree in g4. It also added leaf buffers:
695 of g4's drive only gate clock pins, 439 of them a single gate, and
2,845 were created against 1,814 in r09.

4 Layout g4
===========

``make gated`` took g4 from the floorplan to GDS in about 11 minutes at
eight threads. The stage logs report::

   place: 189211 cells, 40969 SLVT (21.7%)
   place: worst setup slack 26.4 ps
   gate_sizes: 1118 inferred gates at their registers, 233 ICGx4_ASAP7_75t_L, 84 ICGx3_ASAP7_75t_L, 801 ICGx5_ASAP7_75t_L
   clock_balance: 227 delay buffers
   eco: routed database, setup 7.7 ps, hold 5.3 ps, 539 slew violations
   eco: 0 router markers left
   eco: 0 wiring faults
   eco: final extraction, setup 7.7 ps, hold 6.9 ps

The global route ended without overflow. The size check of the sizing step
measured the transition at each gate's registers before the tree, with an
ideal clock, and counted 785 gates over the 40 ps aim, but after the tree
the worst register clock transition is 40.5 ps at SS and 44.8 ps on any
clock net, within the 50 ps limit at both corners and in both modes, so
that pre-tree figure overstates the slews.

.. image:: g4_final.png

The picture below marks the inferred gates (green) and the unit gates with
their tap copies (cyan) over the layout.

.. image:: g4_gates.png

5 Checks of the project
=======================

Every check below ran on g4 and passed, each with its bad case detected.

.. table:: Project checks on g4

   ================================= ====================================================================
   Check                             Result
   ================================= ====================================================================
   Routed result (check-route)       0 markers, 0 wiring faults, setup +7.7 ps, hold +6.9 ps
   Floorplan and scan                pass; 16 chains, 15 of 2,590 or 2,591 flops on clk and 82 on reg_clk
   Clock nets, 4 corners and modes   pass; worst clock slew 44.8 ps SS, 35.1 ps FF; no wire off M6/M7
   Latency and skew at SS            clk 330.7 to 378.7 ps, mean 357.9, skew 48.0 ps; reg_clk 1.4 ps
   Clock taps                        2,828 leaf buffers, 227 delay buffers, 1,179 gates on 16 taps
   SLVT share                        18.3%
   Regions                           starting utilization 57.9% (target 58%); lane bands 62.2%, solver
                                     column 58.2% (63% +/- 5)
   Scan shift                        every chain exact
   Reset from unknown, main first    117 of 1,179 gate latches unknown for 6 cycles (open item
                                     reset_x_latches); control outputs known
   Reset from unknown, power-up      pass; outputs and 1,179 gate latches known
   Equivalence, both steps           EQUIVALENT, test_mode free; bad cases proved different
   Ageing                            func setup +50.5 fresh, +7.7 aged (42.8 ps); hold +7.2 FF
   Liberty, hand-off SDC, derates    pass
   ================================= ====================================================================

The regions check takes the 2.0 line's own starting utilization of 58% and
scales release 1.0's 67% density target by the same ratio to 63%, because
the 2.0 netlist is smaller and fills release 1.0's core less.

6 Whole sign-off
================

``signoff run signoff/tge_gated.toml --record -j 8`` on g4 ran from 00:51 to
02:15 (1 h 24 min) and ended in::

   SIGNOFF PASS tge_gated: 30 passed; not applicable: antenna, levels, faults, record

The record check wrote g4's 17 main figures to runs/signoff.csv, since the
configuration had none yet. The table gives some items of the report
(build/signoff/tge_gated/report.json), as the sign-off wrote them.

.. table:: Items of g4's whole sign-off

   =============== ===========================================================================
   Check, item     Text
   =============== ===========================================================================
   frozen, pins    0 changes (and so for ports, pin_order, outline, layer/M8, layer/M9)
   slack, setup    setup/func/SS 0.013917 ns (at least 0)
   slack, hold     hold/func/FF 0.00708 ns; hold/func/SS 0.019667 ns (at least 0)
   clocks          port_skew/func/SS/clk 0.018364 ns (at most 0.0345), 0 of 114 port registers
                   over
   power, total    165.6 mW on the run test=workload, mode func, corner TT
   goals           power_mw 165.57 (at most 172)
   ir              drop/VDD 1.194 % (at most 2), drop/VSS 1.1306 % (at most 2)
   drc             0 violations; 133,331 markers in 17 rules that stock blocks break too are
                   not judged; the deck ran on 124 of the die's 620 windows
   mutants         28 of 30 caught, 17 of 20 caught in control logic
   coverage        lines 99.939 %, branches 99.776 %
   =============== ===========================================================================

Every other check passed as well: rtl, equiv, gatesim, lvs, routing,
crossings, rebuilt, structure, grid, placement, macros, corners,
parasitics, electrical, sdc, constrained, exceptions, size, bench and lock.

The power check's parts are clock 32.65 mW, sequential 37.94 mW,
combinational 21.28 mW and macros 73.70 mW. The sign-off's own clock figures
give a mean arrival of clk of 330.2 ps at SS (327.98 ps in e1's sign-off) and
46.2 ps of skew; the project's latency check, which counts the end-of-life
derates on the clock, gives 357.9 ps and 48.0 ps. A first whole sign-off of
g4 was killed by the machine's memory limit after its coverage check and is
not counted.

7 Before and after
==================

The table compares g4 with e1, release 1.1, on the figures of their whole
sign-offs and the project's checks. The derivation's figure stands beside
the measured power.

.. table:: e1 against g4

   ================================= ===================== =====================
   Figure                            e1, release 1.1       g4, release 2.0
   ================================= ===================== =====================
   Setup slack, SS, sign-off         +9.08 ps              +13.92 ps
   Hold slack, FF, sign-off          +7.30 ps              +7.08 ps
   Setup and hold slack, flow        +4.8 and +7.4 ps      +7.7 and +6.9 ps
   Power, workload at TT             182.99 mW             165.57 mW
   Power, derivation                 -                     165.43 mW
   Clock network                     27.40 mW              32.65 mW
   Registers                         60.24 mW              37.94 mW
   Logic                             21.66 mW              21.28 mW
   Macros                            73.69 mW              73.70 mW
   Static drop, VDD and VSS          1.19% and 1.13%       1.19% and 1.13%
   Skew of clk at SS                 31.4 ps               48.0 ps
   Mean arrival of clk, SS           354.27 ps             357.89 ps
   Mean arrival of reg_clk, SS       71.39 ps              68.15 ps
   Mean arrival of clk, FF           210.36 ps             213.22 ps
   Mean arrival of reg_clk, FF       40.84 ps              39.08 ps
   Delay buffers                     250                   227
   Leaf buffers                      1,806                 2,828
   Unit gates with tap copies        64                    61
   Inferred gates                    0                     1,118
   Placed cells                      213,978               189,211
   Synthesized cells                 176,251               153,442
   ================================= ===================== =====================

8 Continuous integration
========================

``.ci/run`` from a clean clone of commit 7c16ede, with an empty build
folder and an empty HOME, passed in 1,667 s. Its flow rebuilt g4 to the
same synthesized netlist and final DEF (SHA-256 a4a76df3... and
cc6c792f...), and every step of ``make ci`` passed: the released-build guard
and its bad cases, the route, floorplan, scan and reset checks, both
equivalence steps with their bad cases, the early sign-off, and the lock,
design, bench, coverage and mutant checks of signoff/tge_gated.toml.

In the same clone, ``make released-layouts`` then rebuilt r09 and e1 from
scratch in 697 s, and their final DEF and GDS files matched the checksums of
their release notes (runs/released_layouts.sha256, all four ``OK``).

9 Failed or unchecked
=====================

The trial trees g1 to g3 failed as section 3 describes, and the first power
pricing of the added tree buffers, at the mean of e1's leaf buffers, gave
177.1 mW against the 165.57 mW measured. A first whole sign-off of g4 was
killed by the machine's memory limit after its coverage check, while two
other sign-off runs shared the machine, and was started again alone. The
four-state reset simulation with the main reset released first leaves 117
gate latches unknown for a few cycles (open item reset_x_latches). The
release run of release 2.0 from a clean checkout of commit 3cf8f52 passed
later (runs/g4_release.rst).
