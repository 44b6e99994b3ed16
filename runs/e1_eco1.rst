.. ------------------------------------------------------------------------------
.. e1_eco1.rst   ECO 1 on the final database of r09
.. ------------------------------------------------------------------------------

==========================================
e1 ECO 1: register port wait after a reset
==========================================

1 Failing case
==============

The testbench document, section 4.3, showed that release 1.0 fails the
acknowledge rule after a main reset once two reg_clk periods exceed the main
side's fixed wait of 18 clk periods. The run reset_main with
``+reg_period_ns=7.0`` on the frozen RTL and bench (commit c60adf9 and the
bench of release 1.0) gave::

   reset_main: transfer of 63.0 ns, 110 reset starts
   BENCH FAIL reset_main: step 22: PHASE[1] a516fa2a after a write acknowledged 19.6 ns from the reset (4837.200 ns, cycle 7010)

The write was acknowledged before the reset took effect, and the stale
request level then executed it a second time after the reset, so PHASE[1]
reads back as written instead of the reset value. This is the reason for the
RTL change of eco/rtl.patch (specification, section 15.1).

The ECO bench (eco/tb.patch) on the frozen register unit fails the resets
runs at 7.0, 16 and 100 ns in reset_main, and passes the nine other runs::

   7.0 ns  BENCH FAIL reset_main: step 22: PHASE[1] a51639b3 after a write acknowledged 16.078 ns from the reset (4053.200 ns, cycle 5874)
   16 ns   BENCH FAIL reset_main: step 8: PHASE[1] a5080acf after a write acknowledged 34.705 ns from the reset (3920.200 ns, cycle 5681)
   100 ns  BENCH FAIL reset_main: step 8: PHASE[1] a5080acf after a write acknowledged 202.705 ns from the reset (24400.200 ns, cycle 35363)

On the patched RTL all twelve runs of the ECO bench pass, in 10 to 17 s in
Verilator, and the sign-off's bench check passes 16 of 16 items. The fault
frozen_register_unit of signoff/tge_eco1.toml repeats the failing case inside
the sign-off.

2 Stage
=======

``make eco1`` synthesizes the patched copy (176,251 instances against
175,340 of the frozen netlist, since synthesis restructures other logic too),
and flow/eco1_cones.py compares the two netlists. It finds the six new
registers and 48 register inputs whose fan-in reaches them, with 147 cone
cells and 96 leaves. flow/eco1.tcl then runs on build/flow/final.odb of r09
(DEF MD5 573a53dd...). The stage log reports::

   eco: start database, setup 4.8 ps, hold 7.4 ps
   eco: 6 registers and 147 cone cells added, 42 register inputs moved to the new cones
   eco: 58 dead gates removed: _276055_ (AO32x1_ASAP7_75t_L), ...
   eco: u_regs.reg_clock_toggle$_DFF_P_ clocked from clknet_leaf_0_reg_clk (reg_clk)
   eco: u_regs.toggle_count\[0\]$_DFFE_PP_ clocked from clknet_leaf_50_clock_tap_14_out (clk)
   eco: 360 filler cells cleared around 153 new cells
   eco: reg_clk scan link u_regs.reg_ack$_DFFE_PP_ -> u_regs.request_level$_DFFE_PP_ takes u_regs.reg_clock_toggle$_DFF_P_
   eco: clk scan link u_regs.read_hold\[26\]$_DFFE_PP_ -> u_regs.settle_count\[2\]$_DFFE_PP_ takes ...
   eco: 197 start nets rerouted, 153 new nets
   eco: routed change, round 1, setup 4.8 ps, hold 7.4 ps
   eco: 0 router markers left
   eco: 0 wiring faults

The removed gates are the 41 data multiplexers of access_write, access_addr
and access_wdata and the buffers and inverters of their old enable, which
drive nothing once the inputs take the new cones. clknet_leaf_50 is the leaf
net of acknowledge_level under tap 14, and clknet_leaf_0_reg_clk that of
request_level. The new cells lie within 10.5 um of their targets, all in the
register block at the north end of the solver column (runs/e1_cells.png and
runs/e1_cells_zoom.png, the new cells in green). The stage takes about
3 minutes at 8 threads and gives the same DEF when it is run again.

The change makes no timing miss, so the stage's repair did not act. A trial
with the miss bound raised to 20 ps on paths through the new cells inserted
four delay buffers at the new scan links (15.8 to 18.9 ps of hold) and routed
them without a marker, which showed that the repair works.

.. table:: Cells and nets that the stage changed (flow/eco1_report.py)

   ======================== ======= ===============================================================
   Figure                   Count   Plan bound and note
   ======================== ======= ===============================================================
   cells added              153     170; six scan flops and 147 cone cells named eco1_cell*
   cells removed            58      120; 41 AO32x1 multiplexers and 17 buffers and inverters
   cells resized            0       10
   cells moved              0       0
   nets added               153
   nets removed             58
   start nets rerouted      192     180 with changed pins and 12 moved by the router
   nets rerouted, sign-off  403     450; the sign-off counts added, removed and rerouted nets
   filler added, removed    423 360 only around the new cells
   ======================== ======= ===============================================================

The twelve nets that the router moved without a change of pins are neighbours
of the new wires. One of them is a clk leaf net of tap 14, which stays below
the leaf buffers. The clock check finds every net above the leaf buffers on
M6 and M7.

A first run named the two count registers toggle_count[0] and [1] without the
escaped brackets that the database gives every other register. The sign-off's
parasitics check then found 8 loaded nets without complete parasitics (the
nets on those two flops), because the netlist and SPEF readers took the
brackets for a bus bit. The names were corrected in flow/eco1_cones.py before
the whole sign-off.

3 Scan and clocks
=================

The toggle sits in chain 15 between reg_ack and request_level, and the five
clk flops in chain 10 between read_hold[26] and settle_count[2]. The scan
shift simulation of the ECO netlist (``make eco1-netlist-checks``) passes
through all 16 chains, with chain 10 at 2,594 flops (2,589 in r09) and chain
15 at 82 (81), and its bad case fails on chain 9 alone. The four-state reset
simulation passes, and its bad case fails on in_grant.

4 Sign-off
==========

The whole sign-off of signoff/tge_eco1.toml ran once on e1 with ``--record``,
from the checkout at commit 1eee0cb with the ECO layout that ``make eco1``
builds (final DEF SHA-256 6b790c24...), at ``-j 8`` in 1 h 49 min. It ended
in ``SIGNOFF PASS tge_eco1: 31 passed; not applicable: antenna, levels,
record`` and wrote the 17 figures of tge_eco1 to runs/signoff.csv. Some lines
of the report::

   PASS  frozen       9 of 9 items passed
           note: placement: frozen.except allows 58 changes
           note: clock_tree: frozen.except allows 6 changes
   PASS  crossings    9 of 9 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        12 of 12 items passed
   PASS  faults       5 of 5 items passed
   goals: cells_added 153 (at most 170), cells_removed 58 (at most 120),
          cells_resized 0 (at most 10), cells_moved 0 (at most 0), nets_rerouted 403 (at most 450)
   faults: frozen_register_unit caught by the resets run at 7.0 ns, count_one by the run at 16 ns,
           toggle_stopped and count_bit_zero_low by workload, toggle_seen_low by the run at 7.0 ns

The mutation check drew its mutants from the patched copy and caught 28 of 30
and 17 of 20. The five survivors are those of release 1.0, listed with their
reasons in the ECO testbench document, section 7. None lies in the new logic,
and the new logic's mutants stand as the five faults above. Coverage reached
99.94% of lines and 99.78% of branches.

The table compares e1 with r09. The sign-off figures of r09 come from its
whole run with ``--record`` (commit 400f7f0), those of e1 from the run above.
The project's checks ran on e1 with ``make eco1-route``, ``eco1-netlist-checks``,
``eco1-layout-checks``, ``eco1-equivalence`` and ``eco1-ageing`` at commit
1eee0cb, each with its bad case.

.. table:: r09 and e1

   ================================== ======================= =======================
   Figure                             r09                     e1
   ================================== ======================= =======================
   Setup slack, SS, func (sign-off)   +9.08 ps                +9.08 ps
   Hold slack, FF (sign-off)          +7.30 ps                +7.30 ps
   Setup and hold, flow's extraction  +4.8 ps, +7.4 ps        +4.8 ps, +7.4 ps
   Ageing cost, func setup at SS      45.5 ps                 45.5 ps
   Clock transition, SS               44.4 ps                 45.2 ps at the new
                                                              synchronizer's clock pin
   clk skew at SS (latency check)     31.4 ps                 31.4 ps
   clk mean arrival at SS             354.3 ps                354.3 ps
   Power, workload (estimate)         183.06 mW               182.99 mW
   Static drop, VDD and VSS           1.19%, 1.13%            1.19%, 1.13%
   DRC, non-stock markers             0 in 124 windows        0
   Cell area (sign-off)               32,952.6 um2            32,959.2 um2
   Wire length                        991,211 um              991,891 um
   Synthesized cells                  175,328                 176,239
   Scan chains 10 and 15              2,589 and 81 flops      2,594 and 82 flops
   Liberty arcs, worst difference     2.32 ps SS, 0.81 ps FF  2.32 ps SS, 0.81 ps FF
   ================================== ======================= =======================

The synthesized netlist of the patched copy has 911 more cells than the
frozen one because synthesis restructures logic far from the change. Only
the cones of the changed registers go into the database, so the layout
carries 95 more logic cells.

Equivalence: the synthesized patched copy is proved equal to the patched RTL
and the ECO's netlist to that synthesized copy, both steps EQUIVALENT (exit
0), and each bad case, an inverted driver of reg_rdata[0], ends in a proven
difference (exit 1). The sign-off's equiv and rtl checks pass, the rtl check
leaving 132 of 118,061 compare points to random cycles as in release 1.0.

5 Not done or not checked
=========================

- At the time of this record the whole sign-off of signoff/tge.toml had not
  run again on r09 after the ECO's commits, and the release run from a clean
  checkout had not run. Both ran later in the release run of commit e28ea4f,
  which ended in SIGNOFF PASS for both configurations (runs/e1_release.rst).
- ``make ci`` with the ECO's steps passed from a clean clone of commit
  080690a in 47 min 56 s. In it ``make final`` rebuilt r09's final DEF (MD5
  573a53dd...) and ``make eco1`` e1's (MD5 eb655a34...), both byte for byte.
- The [frozen] table lists the removed cells and the new clock sinks under
  except. The added cells and nets and the rerouted nets are not listed
  there, since the check fails on an except name that matches no change.
  The stage log and flow/eco1_report.py name them.
- The ECO bench runs with the synchronizer option on in every run. A resets
  run starts from a random state only in its first part.
- The sign-off's DRC ran on 124 of the die's 620 windows of e1, as it draws
  them. Whether one of them covers the new cells was not read.
