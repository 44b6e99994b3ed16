.. ------------------------------------------------------------------------------
.. r09_release.rst   Release run of release 1.0
.. ------------------------------------------------------------------------------

============================
Release run of release 1.0
============================

The release run cloned commit 5eb1ce0 into a folder of its own with an empty
build folder and ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8``
once. It rebuilt synthesis, the layout r09 to GDS and the hand-off views,
ran the whole sign-off with the release bars, and then every check of the
project. It took 128 min 27 s and ended with exit status 0.

The rebuilt final DEF, GDS, netlists, SPEF and views equal those of the
earlier builds of r09 byte for byte (README, section 6).

1 Sign-off
==========

``signoff run signoff/tge.toml -j 8 --release`` ended in ``SIGNOFF PASS tge:
30 passed; not applicable: frozen, antenna, levels, faults``. The record
check held its figures within 2% of runs/signoff.csv (19 of 19 items).

.. table:: Sign-off checks of the release run

   ============ ======= ==========================================
   Check        Verdict Items
   ============ ======= ==========================================
   lock         pass    2 of 2
   rebuilt      pass    8 of 8
   design       pass    14 of 14
   bench        pass    14 of 14
   size         pass    2 of 2
   structure    pass    6 of 6
   coverage     pass    3 of 3
   placement    pass    4 of 4
   grid         pass    7 of 7
   crossings    pass    8 of 8
   equiv        pass    6 of 6
   lvs          pass    7 of 7
   macros       pass    11 of 11
   gatesim      pass    20 of 20
   electrical   pass    13 of 13
   parasitics   pass    3 of 3
   slack        pass    36 of 36
   corners      pass    11 of 11
   power        pass    4 of 4
   mutants      pass    2 of 2
   ir           pass    2 of 2
   rtl          pass    7 of 7
   drc          pass    3 of 3
   exceptions   pass    3 of 3
   constrained  pass    19 of 19
   clocks       pass    16 of 16
   sdc          pass    23 of 23
   routing      pass    6 of 6
   goals        pass    7 of 7
   record       pass    19 of 19
   frozen       n/a     the configuration freezes nothing
   antenna      n/a     the kit has no antenna rules
   levels       n/a     no macro is a hardened block
   faults       n/a     no planted fault is listed
   ============ ======= ==========================================

Its figures: latency and block interval 3,328 cycles, 1.6722 Gsample/s, die
57,891 um2 at 1.6023:1, core 53,692 um2, cells 32,953 um2, 175,328
synthesized cells, 991,211 um of wire, 183.06 mW (an estimate), setup +9.08
ps at SS and hold +7.30 ps at FF, 156,776 timed endpoints, 16 exceptions
over 316 endpoints.

2 Project checks
================

After the sign-off the run made each check of the project on the rebuilt
layout, and each passed: the routed result (setup +4.8 ps, hold +7.4 ps, no
marker) and its bad case, the floorplan check and its bad case, scan shift
through 16 chains and the four-state reset simulation with their bad cases,
the clock nets at both corners and modes, clock latency, SLVT share (20.3%)
and regions with their bad cases and the pin order's bad case, both steps of
the equivalence proof (exit 0) with their bad cases proved different (exit
1), the ageing report (func setup 50.3 ps fresh, 4.8 ps aged), the Liberty
views at both corners and their bad case, the four hand-off SDCs in fresh
sessions and their bad case, and the derate guard's bad case.
