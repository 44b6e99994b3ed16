.. ------------------------------------------------------------------------------
.. g5_release.rst   Release run of release 2.1
.. ------------------------------------------------------------------------------

============================
Release run of release 2.1
============================

The release run cloned commit 77cc8ec into a folder of its own with an empty
build folder and ran ``make signoff SIGNOFF_FLAGS="--release --record"
SIGNOFF_JOBS=8``. It rebuilt r09 (release 1.0), e1 (release 1.1) and g4
(release 2.0) to GDS, held their final DEF and GDS files to
runs/released_layouts.sha256, and built g5 (release 2.1) to GDS and its
views, from 08:40:09 to 09:10:07 (30 min). The sign-off then stopped at
once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

release 2.1 had no row in runs/signoff.csv yet, and the sign-off takes
``--record`` and ``--release`` only in runs of their own. In the same clone
and build, ``signoff run signoff/tge_eco2.toml --record --only
bench,size,placement,frozen,routing,power,slack,clocks,constrained,exceptions,goals
-j 8`` wrote the row (09:15 to 10:15, 60 min, 11 checks passed, goals 14 of
14), and commit bb986e2 added it to the repository. The clone was then
fast-forwarded to bb986e2, which changes no build input, and ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` ran from 10:15:28. Every stage
stamp of r09, e1, g4 and g5 was unchanged, so nothing was rebuilt, and the
checksums were checked again. The second invocation ended at 12:31:59
(8,191 s, 2 h 17 min) with exit status 0.

.. table:: Steps of the release run

   ============================================== ============ ==========
   Step                                           End          Time
   ============================================== ============ ==========
   r09 to GDS (``make final``)                    08:49:43     9 min 34 s
   e1 to GDS (``make eco1``)                      08:53:21     3 min 38 s
   g4 to GDS (``make gated``)                     09:01:59     8 min 38 s
   checksums of r09, e1 and g4                    09:02:00     all 6 OK
   g5 to GDS (``make eco2``)                      09:06:13     4 min 14 s
   g5 views (``make eco2-views``)                 09:10:06     3 min 53 s
   record run of signoff/tge_eco2.toml            10:15:20     59 min 51 s
   checksums again, second invocation             10:15:31     all 6 OK
   whole sign-off with ``--release``              12:08:00     1 h 52 min
   project checks of g5                           12:31:59     23 min 59 s
   ============================================== ============ ==========

The final DEF and GDS of r09, e1 and g4 matched their release notes
(``sha256sum -c runs/released_layouts.sha256``: six lines ``OK``, in both
invocations). g5's final DEF and GDS had the same checksums as a build of
the same commit in the working folder (DEF 779f2ee3..., GDS 4a54a9d2...),
and the eight committed views under views/eco2/ equalled the rebuilt ones
(compared with cmp).

1 Sign-off of release 2.1
=========================

``signoff run signoff/tge_eco2.toml -j 8 --release`` ran from 10:16 to
12:08 (1 h 52 min, with CI beside it for its last 16 minutes) and ended in::

   SIGNOFF PASS tge_eco2: 32 passed; not applicable: antenna, levels

The table gives each check's verdict in the order of the log.

.. table:: Sign-off of release 2.1

   ============ ======== ==================================
   Check        Verdict  Items
   ============ ======== ==================================
   rebuilt      PASS     8 of 8 items
   lock         PASS     2 of 2 items
   design       PASS     14 of 14 items
   size         PASS     2 of 2 items
   bench        PASS     16 of 16 items
   structure    PASS     6 of 6 items
   antenna      N/A      the kit has no antenna rules
   grid         PASS     7 of 7 items
   placement    PASS     4 of 4 items
   crossings    PASS     10 of 10 items
   coverage     PASS     3 of 3 items
   equiv        PASS     6 of 6 items
   mutants      PASS     2 of 2 items
   frozen       PASS     9 of 9 items
   lvs          PASS     7 of 7 items
   macros       PASS     11 of 11 items
   electrical   PASS     13 of 13 items
   parasitics   PASS     3 of 3 items
   slack        PASS     36 of 36 items
   corners      PASS     11 of 11 items
   power        PASS     4 of 4 items
   rtl          PASS     7 of 7 items
   gatesim      PASS     24 of 24 items
   ir           PASS     2 of 2 items
   drc          PASS     3 of 3 items
   exceptions   PASS     3 of 3 items
   constrained  PASS     19 of 19 items
   clocks       PASS     16 of 16 items
   sdc          PASS     23 of 23 items
   routing      PASS     6 of 6 items
   levels       N/A      no macro is a hardened block
   goals        PASS     14 of 14 items
   faults       PASS     3 of 3 items
   record       PASS     19 of 19 items
   ============ ======== ==================================

Its figures are those of the record run to the last digit that the log
prints: setup +13.9 ps at SS, hold +7.1 ps at FF, 165.58 mW on the workload,
IR drop 1.19% on VDD and 1.13% on VSS, clock skew 46.2 ps, no DRC violation
in the deck's 124 windows, lines and branches covered 99.94% and 99.89%,
mutants 28 of 30 and 17 of 20, and the three faults of ECO 2
(release_2_0_register_unit, hold_removed, port_sync_released) each failed
the bench. The goals held the ECO's counts (17 cells added, 7 removed, none
resized or moved, 38 nets rerouted) and 165.58 mW against 172 mW. Five
mutants survive, the same counts as in release 2.0: two of all logic and
three of control logic, among them settle_count[2] stuck at 0 in the
register unit, whose four-cycle settle wait after a main reset lies inside
the longer toggle wait of ECO 1 and ECO 2.

2 Project checks
================

Every project check of g5 (ECO2_CHECKS of the Makefile) ran after the
sign-off in the same build and passed, so ``make signoff`` ended with exit
status 0. The log gives::

   route_result: router markers              0
   route_result: setup slack (ps)          7.7
   route_result: hold slack (ps)           6.9
   check-route-bad: markers and setup miss detected
   check_floorplan: pass
   check-floorplan-bad: both faults detected
   equivalence-layout-bad: the changed netlist was proved different (status 1)
   SCAN PASS: 16 chains
   eco2-power-up-bad: release 2.0 fails with the main reset released first
   scan_chain_order: PASS, 15 chains unchanged
   eco2-scan-order-bad: chain 3 detected
   slvt_share: pass, 18.3% SLVT against 32%
   clock_taps: 16 taps, 38870 clock pins, 227 delay buffers in build/eco2/checks/clock_taps.txt
   liberty_arcs: pass (build/eco2/views/tge_slow.lib, within 2 ps or 2%)
   liberty_arcs: pass (build/eco2/views/tge_fast.lib, within 2 ps or 2%)
   gate_activity: 1128 gates (1118 inferred, 16662 registers directly behind them), 15212 clock edges, ...
   derate-bad: the guard stopped the loosened set-up
   released_build: PASS in 4.9 s
   released_build: PASS in 4.0 s
   released_build_bad: PASS
   released_build_bad: PASS

The twelve four-state power-up runs on g5's synthesized and final netlists
passed, and the workload from an all-unknown start on the final netlist
ended in BENCH PASS. CI ran beside the sign-off's last 16 minutes and the
project checks, from a clean clone of bb986e2, and passed in 1,940 s.

3 Not run
=========

- Releases 1.0, 1.1 and 2.0 were rebuilt and held to their checksums but
  not signed off again (``make resign-1.0``, ``resign-1.1`` and
  ``resign-2.0`` were not run).
- The build of the second invocation is the first one's, kept in the clone:
  the release bars ran on a layout built from an empty build folder, but not
  in the same invocation of ``make signoff``.
