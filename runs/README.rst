.. ------------------------------------------------------------------------------
.. README.rst   Table of implementation runs
.. ------------------------------------------------------------------------------

====
Runs
====

The table lists every run that decided something. Slacks are at the SS corner
in functional mode with the end-of-life derates and uncertainty: on estimated
placement parasitics for r01, from the whole sign-off for r02, on the flow's
estimates for r03 (its ECO's timing did not read the extraction) and on the
flow's extraction from r05 on. Hold is the worst over both corners. DRC counts
the router checker's markers. Hold, overflow and DRC are not measured before
routing.

.. table:: Runs

   ===== ============ ================= ======== ======== ====== ======== ===== =========== =====================
   Run   Commit       Stage reached     WNS (ps) TNS (ps) Hold   Overflow DRC   Cells       Area (um2)
   ===== ============ ================= ======== ======== ====== ======== ===== =========== =====================
   r01   9c48881      detailed place    +35.5    0        n/m    n/m      n/m   212,196     35,362 cells, 56,827 core
   r02   8f3fe5b (1)  full sign-off     +12.7    0        +5.8   0        5     214,670     36,713 cells, 56,827 core
   r03   8f3fe5b      ECO, GDS          -2.1     -3.5     +7.7   0        2     212,188     36,815 cells, 53,934 core
   r04   fa381ea      ECO, GDS          n/m      n/m      n/m    0        0     211,964     36,709 cells, 53,692 core
   r05   f0d220b      sign-off checks   +11.1    0        +5.8   0        0     211,651     36,414 cells, 53,692 core
   r06   9ea4d6d      sign-off checks   +14.8    0        +6.1   0        0     211,643     36,577 cells, 53,692 core
   r07   883e9d2      ECO, GDS          +8.7     0        +5.7   0        0     211,643     36,615 cells, 53,692 core
   r08   6a62a89      ECO, GDS, views   +15.0    0        +7.1   0        0     211,643     36,847 cells, 53,692 core
   r09   400f7f0      release run       +4.8     0        +7.4   0        0     213,883     36,947 cells, 53,692 core
   r09a  (2)          ECO, GDS          +11.0    0        +5.2   0        0     n/r         n/r
   e1    (3)          release run       +4.8     0        +7.4   0        0     213,978     36,953 cells, 53,692 core
   g1    (4)          clock tree        n/m      n/m      n/m    n/m      n/m   n/r         n/r
   g2    (4)          clock tree        n/m      n/m      n/m    n/m      n/m   n/r         n/r
   g3    (4)          clock tree        n/m      n/m      n/m    n/m      n/m   n/r         n/r
   g4    (4)          release run       +7.7     0        +6.9   0        0     189,211     35,704 cells, 53,692 core
   g5    (5)          release run       +7.7     0        +6.9   0        0     189,221     35,705 cells, 53,692 core
   ===== ============ ================= ======== ======== ====== ======== ===== =========== =====================

n/m: not measured at this stage; n/r: not read. (1) r02 ran the scripts of
that commit before three floorplan fixes, which its record lists. (2) r09a
is a trial of a clock tree structure on r09's flow, rebuilt with
TGE_OPEN_GATES=1 in a build folder of its own. (3) e1 is ECO 1 on the final
database of r09, built by ``make eco1`` with the stage of flow/eco1.tcl
(runs/e1_eco1.rst gives its commit). (4) g1 to g4 are the 2.0 line with
inferred clock gates (runs/g4_gated.rst): g1 to g3 trial trees stopped after
the clock tree, and g4 the layout of release 2.0, built by ``make gated`` at
the commit that first records it. (5) g5 is ECO 2 on the final database of
g4, built by ``make eco2`` with the stage of flow/gated/eco2.tcl
(runs/g5_eco2.rst); its cells are g4's with 17 added and 7 removed. The record of each run is in the file of its name; r04 to r08
share runs/r08_closure.rst, and r09 and r09a runs/r09_closure.rst; the release run of r09 is in runs/r09_release.rst, that of e1, with r09 again, in runs/e1_release.rst, that of g4 in runs/g4_release.rst, and that of g5 in runs/g5_release.rst. From r09
on, WNS and hold are the flow's; the sign-off's figures are in the record.

The sign-off of g5 again, with the bounded set-up at commit ddd0bbc, is
in runs/g5_derate_guard.rst.

``runs/signoff.csv`` holds the main figures of the last whole sign-off run
with ``--record`` of each configuration, under its name: tge for r09 (commit
400f7f0), tge_eco1 for e1, tge_gated for g4 and tge_eco2 for g5 (its release
run). The sign-off writes it, and its record check
holds later runs within 2% of it.
