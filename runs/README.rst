.. ------------------------------------------------------------------------------
.. README.rst   Table of implementation runs
.. ------------------------------------------------------------------------------

====
Runs
====

The table lists every run that decided something. Slacks are at the SS corner
in functional mode with the end-of-life derates and uncertainty, on estimated
placement parasitics. Hold, overflow and DRC are not measured before routing.

.. table:: Runs

   ===== ============ ================= ======== ======== ====== ======== ===== =========== =====================
   Run   Commit       Stage reached     WNS (ps) TNS (ps) Hold   Overflow DRC   Cells       Area (um2)
   ===== ============ ================= ======== ======== ====== ======== ===== =========== =====================
   r01   9c48881      detailed place    +35.5    0        n/m    n/m      n/m   212,196     35,362 cells, 56,827 core
   ===== ============ ================= ======== ======== ====== ======== ===== =========== =====================

n/m: not measured at this stage. The record of each run is in the file of its
name.
