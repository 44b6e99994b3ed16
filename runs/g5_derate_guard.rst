.. ------------------------------------------------------------------------------
.. g5_derate_guard.rst   Bounded set-up factors and g5 signed off again
.. ------------------------------------------------------------------------------

==============================================
g5 signed off again with a bounded set-up
==============================================

1 Failing case
==============

The guard of the set-up script (constraints/eol_derate.tcl) floored the
derates that it writes at the 5% variation (1.05, and 1.10 for the
typical-only macros) and had no bound for the ageing factors age_data and
age_clock. A copy of the script with both set to 1.00 ran on the kit with
the LVT and SLVT flavours and both macros, exited with status 0 and wrote a
derate file whose slow role has::

   set_timing_derate -late  -cell_delay -data  1.0500
   set_timing_derate -late  -cell_delay -clock 1.0500

The delivered file has 1.1235 and 1.0815 there. The bad case of the time
lowered age_clock to 0.97 only, under 1.0, so no factor that was lowered but
still at least 1.0 had been tried.

2 Fix
=====

The script stays as it is, because the builds of r09, e1 and g4 read it and
``make check-released`` holds every file that they read to their release
commits. constraints/eol_derate_floors.patch bounds each factor on its own
(ocv_late 1.05, age_data 1.07, age_clock 1.03, typical_only_late 1.10,
ocv_early 0.95, typical_only_early 0.90) and each derate at its corner's
value (SS data cells 1.1235, clock cells 1.0815, macros 1.177, FF 1.05 and
1.10). ``make derate-current`` applies it to a copy under
build/constraints/current and compares the copy's derate file with the
builds' file. ``make eco2`` and ``make ci`` depend on it.

``make derate-bad`` now runs four loosened copies: the earlier three factors
(age_clock 0.97, ocv_early 0.97, typical_only_late 1.02), ageing off (age_data
and age_clock 1.00), clock ageing at 1.02, and ocv_late 1.04 with
typical_only_early 0.95. On the released script
(``DERATE_SCRIPT=constraints/eol_derate.tcl``) the target fails::

   eol_derate_bad: FAIL ageing_off: the guard let age_data 1.00 age_clock 1.00 through
   eol_derate_bad: FAIL clock_ageing_low: the guard let age_clock 1.02 through
   eol_derate_bad: FAIL 4 of 4 loosened set-ups were not stopped as expected

The other two cases are stopped there, but without the factor lines that
the target looks for. On the current set-up every case is stopped::

   eol_derate_bad: PASS loosened: stopped, 5 lines found, no derate file
   eol_derate_bad: PASS ageing_off: stopped, 5 lines found, no derate file
   eol_derate_bad: PASS clock_ageing_low: stopped, 2 lines found, no derate file
   eol_derate_bad: PASS variation_loosened: stopped, 4 lines found, no derate file

3 Release run
=============

A clean clone of commit ddd0bbc with an empty build folder and an empty HOME
ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` from 20:55:25 to
22:42:14 (106 min 49 s), with a build of the previous commit in the working
folder beside it for its first 25 minutes. It ended with exit status 0.

.. table:: Steps of the release run

   ============================================== ============ ==========
   Step                                           End          Time
   ============================================== ============ ==========
   r09, e1 and g4 to GDS and their checksums      21:09:36     14 min 11 s
   g5 to GDS (``make eco2``)                      21:12:21     2 min 45 s
   g5 views (``make eco2-views``)                 21:13:37     1 min 16 s
   whole sign-off with ``--release``              22:25:41     1 h 12 min
   project checks of g5                           22:42:14     16 min 33 s
   ============================================== ============ ==========

The final DEF and GDS of r09, e1 and g4 matched their release notes (six
lines ``OK``). g5's final DEF and GDS had release 2.1's checksums (DEF
779f2ee3..., GDS 4a54a9d2...), and the eight committed views under
views/eco2/ equalled the rebuilt ones (compared with cmp). The derate file
equalled the one of a build of the previous commit, byte for byte, and
``derate-current`` passed each time that make reached it.

The sign-off ended in::

   SIGNOFF PASS tge_eco2: 32 passed; not applicable: antenna, levels

with goals 14 of 14, faults 3 of 3 and record 19 of 19. Its figures are
those of release 2.1's release run.

.. table:: Sign-off figures of g5

   =============================== ================== ==================
   Figure                          Release 2.1 run    This run
   =============================== ================== ==================
   Setup slack, func, SS           +13.9 ps           +13.9 ps
   Hold slack, func, FF            +7.1 ps            +7.1 ps
   Power, workload                 165.578 mW         165.578 mW
   Static IR drop                  1.19%              1.19%
   Clock skew (sign-off)           46.2 ps            46.2 ps
   Mutants caught                  28 of 30, 17 of 20 28 of 30, 17 of 20
   Line and branch coverage        99.94%, 99.89%     99.94%, 99.89%
   =============================== ================== ==================

Every project check of g5 passed, among them ``derate-bad`` with the four
cases above and ``check-released`` for both releases.

4 Not done
==========

The released script keeps its guard, so the builds of releases 1.0 to 2.0,
and g4 under release 2.1, run a set-up that does not bound the ageing
factors on their own. Only the current set-up's derate file, held equal to
theirs, is bounded. ``make resign-1.0``, ``resign-1.1`` and ``resign-2.0``
were not run.
