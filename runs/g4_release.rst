.. ------------------------------------------------------------------------------
.. g4_release.rst   Release run of release 2.0
.. ------------------------------------------------------------------------------

============================
Release run of release 2.0
============================

The release run cloned commit 3cf8f52 into a folder of its own with an empty
build folder and ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8``
once, with nothing else running on the machine. It rebuilt r09 (release 1.0)
and e1 (release 1.1) to GDS, held their final DEF and GDS files to
runs/released_layouts.sha256, built the 2.0 layout g4 to GDS and its views,
ran the whole sign-off of signoff/tge_gated.toml with the release bars, and
then every check of the 2.0 line. It ran from 03:32:10 to 05:41:14 (7,744 s,
2 h 9 min) and ended with exit status 0.

.. table:: Steps of the release run

   ============================================ ============ ==========
   Step                                         End          Time
   ============================================ ============ ==========
   r09 to GDS (``make final``)                  03:38:18     6 min 8 s
   e1 to GDS (``make eco1``)                    03:40:44     2 min 26 s
   checksums of r09 and e1                      03:40:45     all 4 OK
   g4 to GDS and views (``make gated-views``)   03:55:19     14 min 35 s
   whole sign-off of signoff/tge_gated.toml     05:24:33     1 h 29 min
   project checks of the 2.0 line               05:41:14     16 min 41 s
   ============================================ ============ ==========

The final DEF and GDS of r09 and e1 matched their release notes
(``sha256sum -c runs/released_layouts.sha256``: four lines ``OK``). After
the run, the rebuilt files of g4 had the SHA-256 sums of the README's release
notes for release 2.0 (final GDS 98422c24..., final DEF cc6c792f..., synth.v
a4a76df3..., tge.v f90c2837..., tge_pg.v 06e70088..., tge_slow.spef
2e530da8..., tge_fast.spef aeb60eb4...), and the eight committed views under
views/gated/ equalled the rebuilt ones (compared with cmp).

1 Sign-off of release 2.0
=========================

``signoff run signoff/tge_gated.toml -j 8 --release`` on g4 ran 1 h 29 min
and ended in ``SIGNOFF PASS tge_gated: 31 passed; not applicable: antenna,
levels, faults``. The record check held its figures within 2% of the
tge_gated row of runs/signoff.csv (19 of 19 items). Some lines of the
report::

   PASS  frozen       6 of 6 items passed, 1070 s
   PASS  slack        36 of 36 items passed, 2161 s
   PASS  power        4 of 4 items passed, 2670 s
   PASS  drc          3 of 3 items passed, 3873 s
   PASS  routing      6 of 6 items passed, 5546 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tge_gated: 31 passed; not applicable: antenna, levels, faults

.. table:: Sign-off checks of release 2.0 in the release run

   ============ ======= ==========================================
   Check        Verdict Items
   ============ ======= ==========================================
   rebuilt      pass    8 of 8
   lock         pass    2 of 2
   design       pass    14 of 14
   bench        pass    16 of 16
   size         pass    2 of 2
   antenna      n/a     the kit has no antenna rules
   placement    pass    4 of 4
   grid         pass    7 of 7
   structure    pass    6 of 6
   equiv        pass    6 of 6
   coverage     pass    3 of 3
   frozen       pass    6 of 6
   mutants      pass    2 of 2
   lvs          pass    7 of 7
   crossings    pass    9 of 9
   electrical   pass    13 of 13
   parasitics   pass    3 of 3
   slack        pass    36 of 36
   corners      pass    11 of 11
   macros       pass    11 of 11
   power        pass    4 of 4
   rtl          pass    7 of 7
   gatesim      pass    24 of 24
   ir           pass    2 of 2
   drc          pass    3 of 3
   exceptions   pass    3 of 3
   constrained  pass    19 of 19
   clocks       pass    16 of 16
   sdc          pass    23 of 23
   routing      pass    6 of 6
   levels       n/a     no macro is a hardened block with a gds and no netlist
   goals        pass    8 of 8
   faults       n/a     no [[fault]] is listed for this run
   record       pass    19 of 19
   ============ ======= ==========================================

Its figures, the same as those of the whole sign-off with ``--record``
(runs/g4_gated.rst, section 6): latency and block interval 3,328 cycles,
1.6722 Gsample/s, die 57,891 um2 at 1.602:1, 153,430 synthesized cells,
208,217 placed instances with taps and filler, 914,625 um of wire, 165.57 mW
on the workload (clock 32.65, sequential 37.94, combinational 21.28, macros
73.70; an estimate, since the macros have typical-only models), goal of 172
mW met, static drop 1.19% on VDD and 1.13% on VSS, setup +13.9 ps at SS and
hold +7.1 ps at FF in both modes, mean clock arrival at the ports' registers of clk
330.2 ps and of reg_clk 63.1 ps at SS, 158,974 timed endpoints, 16 exceptions over 320
endpoints, 0 router markers and 0 DRC violations in the deck's windows,
mutants 28 of 30 and 17 of 20, coverage 99.94% of lines and 99.78% of
branches. The frozen check found the ports, pins, pin order, outline and
the M8 and M9 layers equal to r09's final DEF.

2 Project checks
================

After the sign-off the run made each check of the 2.0 line, and each passed:

- Routed result against the open items: setup +7.7 ps, hold +6.9 ps, no
  marker.
- Floorplan and scan check: pass.
- Equivalence: the synthesized netlist (mode replace, registers free) and
  the final netlist (mode strict, register by register) proved EQUIVALENT to
  the RTL of release 1.1 with scan_en held at 0; both bad cases were proved
  NOT-EQUIVALENT (exit 1).
- Netlist checks: scan shift through 16 chains (longest 2,591 flops, 5,374
  shift cycles) passed, and its bad case (chain 9 tied) failed on 1,337 of
  2,783 bits. The four-state reset simulation with the main reset released
  first passed for every control output and left 117 of 1,179 gate latches
  unknown for a few cycles, which the check reports against the open item
  reset_x_latches; with reg_rst_n released first (the integration notes'
  power-up order) every output and all 1,179 gate latches were known after
  reset. Both bad cases of the reset check were detected.
- Layout checks: clock nets above the leaves on M6 and M7 at both corners
  in both modes, clock transition 44.8 ps at SS and 35.1 ps at FF, mean clk
  arrival at the registers 357.9 ps at SS and 213.2 ps at FF (late, from
  the flow's extraction), skew 48.0 ps at SS and 33.5 ps at FF, SLVT 18.3%
  and its bad case, regions, clock taps with 227 delay buffers.
- Ageing: func setup at SS 50.5 ps fresh and 7.7 ps at end of life (42.8 ps
  cost, same worst path), hold 7.2 ps at FF fresh and 19.7 ps at SS aged,
  clock transition 44.8 ps and data transition 99.3 ps at SS.
- Liberty views within 2 ps or 2% of the layout at both corners, and the
  bad case failed; each hand-off SDC passed in a fresh session, and its bad
  case failed; the derate guard stopped each loosened set-up.
- Released-build guard: the commands, files and environments of the r09 and
  e1 builds equal those of release 1.1's commit, and every bad case failed.

3 Not run or not judged
=======================

The release run re-signs neither release 1.0 nor 1.1: ``make resign-1.0``
and ``make resign-1.1`` do that outside it, and did not run here. Their
layouts were only rebuilt and held to their checksums. The known weaknesses
of release 2.0 in the README stand: the skew of 48.0 ps against the 50 ps
limit, the open items clock_balance (227 delay buffers) and reset_x_latches,
the typical-only macro models behind power and drop, and activity without
cell delays.
