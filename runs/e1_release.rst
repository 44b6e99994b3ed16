.. ------------------------------------------------------------------------------
.. e1_release.rst   Release run of release 1.1
.. ------------------------------------------------------------------------------

============================
Release run of release 1.1
============================

The release run cloned commit e28ea4f into a folder of its own with an empty
build folder and ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8``
once. It rebuilt synthesis, the layout r09 to GDS and its hand-off views,
then ECO 1 on r09's final database (layout e1) to GDS and its views, ran the
whole sign-off of both configurations with the release bars, and then every
check of the project on both layouts. It took 255 min 35 s and ended with
exit status 0.

The rebuilt final DEFs have the MD5 sums of the earlier builds, 573a53dd...
for r09 and eb655a34... for e1. The GDS files, synthesized netlists, view
netlists and SPEF files of both releases have the SHA-256 sums that the
README lists, and the committed views under views/ and views/eco1/ equal the
rebuilt ones byte for byte (compared with cmp after the run).

1 Sign-off of release 1.0
=========================

``signoff run signoff/tge.toml -j 8 --release`` on r09 ran from 17:21 to
19:00 (1 h 39 min) and ended in ``SIGNOFF PASS tge: 30 passed; not
applicable: frozen, antenna, levels, faults``. The record check held its
figures within 2% of runs/signoff.csv (19 of 19 items).

.. table:: Sign-off checks of release 1.0 in the release run

   ============ ======= ==========================================
   Check        Verdict Items
   ============ ======= ==========================================
   lock         pass    2 of 2
   design       pass    14 of 14
   bench        pass    14 of 14
   coverage     pass    3 of 3
   mutants      pass    2 of 2
   gatesim      pass    20 of 20
   size         pass    2 of 2
   equiv        pass    6 of 6
   rtl          pass    7 of 7
   structure    pass    6 of 6
   crossings    pass    8 of 8
   frozen       n/a     the configuration freezes nothing
   placement    pass    4 of 4
   macros       pass    11 of 11
   grid         pass    7 of 7
   routing      pass    6 of 6
   antenna      n/a     the kit has no antenna rules
   power        pass    4 of 4
   ir           pass    2 of 2
   drc          pass    3 of 3
   lvs          pass    7 of 7
   corners      pass    11 of 11
   parasitics   pass    3 of 3
   slack        pass    36 of 36
   clocks       pass    16 of 16
   electrical   pass    13 of 13
   sdc          pass    23 of 23
   constrained  pass    19 of 19
   exceptions   pass    3 of 3
   rebuilt      pass    8 of 8
   levels       n/a     no macro is a hardened block with a gds and no netlist
   goals        pass    7 of 7
   faults       n/a     no [[fault]] is listed for this run
   record       pass    19 of 19
   ============ ======= ==========================================

Its figures: latency and block interval 3,328 cycles, 1.6722 Gsample/s, die
57,891 um2, core 53,692 um2, cells 32,953 um2, 175,328 synthesized cells,
991,211 um of wire, 183.06 mW (an estimate), static drop 1.19% on VDD, setup
+9.08 ps at SS and hold +7.30 ps at FF, 156,776 timed endpoints, 16
exceptions over 316 endpoints, mutants 28 of 30 and 17 of 20, coverage
99.82% of lines and 99.55% of branches.

2 Sign-off of release 1.1
=========================

``signoff run signoff/tge_eco1.toml -j 8 --release`` on e1 ran from 19:00
to 20:48 (1 h 48 min) and ended in ``SIGNOFF PASS tge_eco1: 32 passed; not
applicable: antenna, levels``. The record check held its figures within 2%
of the tge_eco1 rows of runs/signoff.csv (19 of 19 items). Some lines of the
report::

   PASS  frozen       9 of 9 items passed, 1591 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       5 of 5 items passed, 253 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tge_eco1: 32 passed; not applicable: antenna, levels

.. table:: Sign-off checks of release 1.1 in the release run

   ============ ======= ==========================================
   Check        Verdict Items
   ============ ======= ==========================================
   lock         pass    1 of 1
   design       pass    14 of 14
   bench        pass    16 of 16
   coverage     pass    3 of 3
   mutants      pass    2 of 2
   gatesim      pass    24 of 24
   size         pass    2 of 2
   equiv        pass    6 of 6
   rtl          pass    7 of 7
   structure    pass    6 of 6
   crossings    pass    9 of 9
   frozen       pass    9 of 9
   placement    pass    4 of 4
   macros       pass    11 of 11
   grid         pass    7 of 7
   routing      pass    6 of 6
   antenna      n/a     the kit has no antenna rules
   power        pass    4 of 4
   ir           pass    2 of 2
   drc          pass    3 of 3
   lvs          pass    7 of 7
   corners      pass    11 of 11
   parasitics   pass    3 of 3
   slack        pass    36 of 36
   clocks       pass    16 of 16
   electrical   pass    13 of 13
   sdc          pass    23 of 23
   constrained  pass    19 of 19
   exceptions   pass    3 of 3
   rebuilt      pass    8 of 8
   levels       n/a     no macro is a hardened block with a gds and no netlist
   goals        pass    12 of 12
   faults       pass    5 of 5
   record       pass    19 of 19
   ============ ======= ==========================================

Its figures: latency and block interval 3,328 cycles, 1.6722 Gsample/s,
cells 32,959 um2, 176,239 synthesized cells, 991,891 um of wire, 182.99 mW
(an estimate), static drop 1.19% on VDD, setup +9.08 ps at SS and hold +7.30
ps at FF, 156,800 timed endpoints, 16 exceptions over 320 endpoints, 153
cells added, 58 removed, none resized or moved, 403 nets rerouted, mutants 28
of 30 and 17 of 20, coverage 99.94% of lines and 99.78% of branches.

3 Project checks
================

After both sign-offs the run made each check of the project, and each
passed.

On r09: the routed result (setup +4.8 ps, hold +7.4 ps, no marker) and its
bad case, the floorplan check and its bad case, scan shift through 16 chains
(chain 10 at 2,589 flops, chain 15 at 81) and the four-state reset
simulation with their bad cases, the clock nets at both corners and modes,
clock latency, SLVT share and regions with their bad cases and the pin
order's bad case, both steps of the equivalence proof (EQUIVALENT, exit 0)
with their bad cases proved different (exit 1), the ageing report, the
Liberty views at both corners and their bad case, the four hand-off SDCs in
fresh sessions and their bad case, and the derate guard's bad case.

On e1: the routed result (0 router markers, 0 wiring faults, setup +4.8 ps,
hold +7.4 ps), scan shift through 16 chains (chain 10 at 2,594 flops, chain
15 at 82) and the four-state reset simulation with their bad cases, the clock
nets, clock latency and SLVT share with their bad cases, both steps of the
equivalence proof against the patched RTL (EQUIVALENT, exit 0) with their bad
cases proved different (exit 1), the ageing report (func setup 50.3 ps fresh,
4.8 ps aged, a cost of 45.5 ps; clock transition 45.2 ps at the toggle
synchronizer's clock pin), the Liberty views and their bad case, and the
hand-off SDCs and their bad case.

4 Not run
=========

- The run judged DRC on 124 of the die's 620 windows in each configuration,
  as the sign-off draws them.
- ``make ci`` was not part of the release run. It passed from a clean clone
  of commit 080690a in 47 min 56 s, over its 30-minute aim.
