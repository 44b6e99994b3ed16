.. ------------------------------------------------------------------------------
.. README.rst   Table of implementation runs
.. ------------------------------------------------------------------------------

====
Runs
====

The table lists every run that decided something. Slacks are at the SS corner
in functional mode with the end-of-life derates and uncertainty: on estimated
placement parasitics for r01, from the whole sign-off for r02 and on the
flow's extraction for r03. Hold is the worst over both corners. DRC counts
the router checker's markers. Hold, overflow and DRC are not measured before
routing.

.. table:: Runs

   ===== ============ ================= ======== ======== ====== ======== ===== =========== =====================
   Run   Commit       Stage reached     WNS (ps) TNS (ps) Hold   Overflow DRC   Cells       Area (um2)
   ===== ============ ================= ======== ======== ====== ======== ===== =========== =====================
   r01   9c48881      detailed place    +35.5    0        n/m    n/m      n/m   212,196     35,362 cells, 56,827 core
   r02   8f3fe5b (1)  full sign-off     +12.7    0        +5.8   0        5     214,670     36,713 cells, 56,827 core
   r03   8f3fe5b      ECO, GDS          -2.1     -3.5     +7.7   0        2     212,188     36,815 cells, 53,934 core
   ===== ============ ================= ======== ======== ====== ======== ===== =========== =====================

n/m: not measured at this stage. (1) r02 ran the scripts of that commit
before three floorplan fixes, which its record lists. The record of each run
is in the file of its name.
