.. ------------------------------------------------------------------------------
.. g5_eco2.rst   ECO 2 on the final database of g4
.. ------------------------------------------------------------------------------

=================================================
g5 ECO 2: power-up in either reset order
=================================================

1 Failing case
==============

In releases 1.1 and 2.0 the main side of the register handshake waits for
three changes of the synchronized reg_clk toggle after a main reset (ECO 1),
but nothing holds it while the register side is in reset. At power-up, with
rst_n released first, those changes can come from a toggle still running
from its power-up value, and a request_level that powered up high then
writes held_wdata to held_addr (specification, section 17.1).

The ECO 2 bench (eco2/tb.patch) reaches that state through the ports in its
held-request case: a write of TARGET requested while the main domain is in
reset, reg_rst_n falling with the request still up, and rst_n rising two clk
cycles later. On release 2.0's register unit (the RTL of ECO 1 with the
ECO 2 bench) the seven runs without a register port reset pass and the five
resets runs fail in that case, one line each at 4.0, 5.5, 7.0, 16 and 100 ns::

   BENCH FAIL reset_held: step 0: TARGET 5a002270, the write cut by the register port reset was executed (102756.200 ns, cycle 148922)
   BENCH FAIL reset_held: step 0: TARGET 5a003737, the write cut by the register port reset was executed (77335.700 ns, cycle 112081)
   BENCH FAIL reset_held: step 0: TARGET 5a001734, the write cut by the register port reset was executed (103033.200 ns, cycle 149323)
   BENCH FAIL reset_held: step 0: TARGET 5a001793, the write cut by the register port reset was executed (89872.200 ns, cycle 130250)
   BENCH FAIL reset_held: step 0: TARGET 5a00a33d, the write cut by the register port reset was executed (401300.200 ns, cycle 581594)

The four-state power-up simulation (tb/power_up_x_tb.sv) on release 2.0's
final netlist, with rst_n released first at 100 ns, gives::

   RESET FAIL clock gate latch unknown: 117 of 1179 gates, first clockgate$_3 in cycle 9 after its reset
   RESET FAIL reset flop unknown at the end: 1139 of 5790 flops in 10 of 232 registers, first u_regs.pending_freq[0]$_DFFE_PP_

The unknown flops are the staged and pending configuration registers,
pending_valid and toggle_count of the register unit. The plan's directed
case, which sets the register unit's state at time zero, was not written,
because the sign-off's bench check fails a bench that reaches inside the
design (review, section 4, X6).

2 Stage
=======

eco2/rtl.patch adds u_regs.u_sync_port_reset, a two-stage synchronizer of
the reg_rst_n port on clk, and holds toggle_count at zero while its output is
low. ``make eco2`` synthesizes the patched copy with the 2.0 line's gated
synthesis (1,118 inferred gates, as in g4), and flow/gated/eco2_cones.py
finds 2 new registers, 4 changed register inputs, 15 cone cells and 8
leaves. flow/gated/eco2.tcl then runs on g4's final database (DEF
cc6c792f...). The stage log of the final run reports::

   eco: start database, setup 7.7 ps, hold 6.9 ps
   eco: 2 registers and 15 cone cells added, 2 register inputs moved to the new cones
   eco: 7 dead gates removed: _218193_ (AO32x1_ASAP7_75t_L), _218195_ (OAI22x1_ASAP7_75t_L), ...
   eco: u_regs.u_sync_port_reset.stage1$_DFF_P_ clocked from clknet_leaf_71_clock_tap_14_out (clk)
   eco: placed u_regs.u_sync_port_reset.stage1$_DFF_P_      SDFHx1_ASAP7_75t_L       at (214.35, 173.75), 4.21 um from its target
   eco: placed u_regs.u_sync_port_reset.stage2$_DFF_P_      SDFHx1_ASAP7_75t_L       at (211.22, 174.01), 0.81 um from its target
   eco: clk scan link u_regs.toggle_count\[0\]$_DFFE_PP_ -> u_regs.status_fit\[243\]$_DFFE_PP_ takes u_regs.u_sync_port_reset.stage2$_DFF_P_ -> u_regs.u_sync_port_reset.stage1$_DFF_P_
   eco: routed change, round 1, setup 7.7 ps, hold 6.9 ps
   eco: 0 router markers left
   eco_report: cells added                  17
   eco_report: cells removed                 7
   eco_report: nets rerouted                14

The leaf net clknet_leaf_71_clock_tap_14_out is the one that clocks
toggle_count in g4, which has no inferred gate. Three earlier runs of the
stage failed or were set aside. The first stopped in legalization, since a
flop needs 23 free sites in one row and g4's filled rows leave few near a
target, so a flop now clears filler 6 um and two rows around its target. The
second placed the two flops 44 um apart, the first near the port's reset
synchronizer and the second near its load, so both now take toggle_count's
place as their target and sit 3 um apart. The third put the first flop on
the port net itself, and the sign-off's electrical check failed it::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: reg_rst_n

A port leaf of the cones now resolves to the net behind its input buffer, so
the new flop shares reg_rst_n's port buffer with the register side's
synchronizer.

.. image:: g5_eco2_cells.png

3 Project checks on g5
======================

Every check of the 2.0 line ran on g5 in the working build at commit
77cc8ec, and the release run repeated them (runs/g5_release.rst).

.. table:: Project checks of g5

   ============================= ==================================================================
   Check                         Result
   ============================= ==================================================================
   route                         0 markers, 0 wiring faults, setup +7.7 ps, hold +6.9 ps; bad case caught
   floorplan and scan            pass on the final DEF with g4's pin order; bad case caught
   scan shift                    16 chains pass; chain 10 has 2,592 flops; bad case chain 9 caught
   scan order                    chain 10 grows from 2,590 to 2,592, 15 chains unchanged; bad case caught
   four-state power-up           12 of 12 runs pass (section 5); release 2.0's netlist fails
   workload, all-unknown start   BENCH PASS on the final netlist, 3,328 cycles
   gate activity                 1,128 gates from an all-unknown start, at most 8 unknown edges a gate
   equivalence                   both steps EQUIVALENT, both bad cases proved different
   clock nets, latency, skew     pass at both corners and modes, skew 48.0 ps SS and 33.5 ps FF
   clock taps                    16 taps, 38,870 clock pins, 227 delay buffers
   SLVT share                    18.3% against 32%; bad case caught
   ageing                        func setup 50.5 ps fresh, 7.7 ps aged; hold 7.2 ps FF
   Liberty port arcs             2.21 ps at SS, 0.83 ps at FF; bad case caught
   hand-off SDC                  pass in fresh sessions; bad case caught
   derate guard                  bad case stopped
   released builds               r09 and e1 held to e28ea4f, g4 to 3cf8f52; bad cases caught
   ============================= ==================================================================

4 Sign-off
==========

The sign-off of signoff/tge_eco2.toml ran in the clean clone of the release
run (runs/g5_release.rst): first with ``--record`` on the checks that give
the recorded figures (bench, size, placement, frozen, routing, power, slack,
clocks, constrained, exceptions and goals, all 11 passed, goals 14 of 14),
then whole with ``--release``. The table compares g5 with g4's release run
(runs/g4_release.rst). g5's figures are those of the record run, and the
drop comes from the release run.

.. table:: g4 against g5

   ===================================== ======================= =======================
   Figure                                g4, release 2.0         g5, release 2.1
   ===================================== ======================= =======================
   Setup slack, func, SS                 +13.9 ps                +13.9 ps
   Setup slack, shift, SS                +5,711.6 ps             +5,711.6 ps
   Hold slack, FF, both modes            +7.1 ps                 +7.1 ps
   Power, workload                       165.573 mW              165.578 mW
   Clock power                           32.646 mW               32.647 mW
   Sequential power                      37.938 mW               37.942 mW
   Combinational power                   21.285 mW               21.285 mW
   Macro power                           73.704 mW               73.704 mW
   Static drop, VDD and VSS              1.19%, 1.13%            1.19%, 1.13%
   Skew, sign-off clocks check           46.2 ps                 46.2 ps
   Skew, clk at SS, latency check        48.0 ps                 48.0 ps
   Mean arrival, clk, SS and FF          330.2 ps, 200.5 ps      330.2 ps, 200.5 ps
   Mean arrival, reg_clk, SS and FF      63.1 ps, 36.8 ps        63.1 ps, 36.8 ps
   Placed cells                          208,217                 208,227
   Registers                             38,934                  38,936
   Wire length                           914,625 um              914,761 um
   Timed endpoints                       158,974                 158,982
   ===================================== ======================= =======================

The worst paths of both layouts are the same, since the ECO touches no cell
on them. The worst setup path at SS runs from
u_solver.pair[1].u_cluster.addend[1]$_DFF_P_ to
u_solver.pair[1].u_cluster.u_add.q_aligned[4]$_DFF_P_ with +13.9 ps, and its
largest stages are the launching flop's QN (50.6 ps, SDFHx4_ASAP7_75t_SL),
_279908_ (46.9 ps, AO332x1) and remap47811 (45.2 ps, AND4x1). The worst hold
path at FF runs from u_outres.datapath[1].u_phase.slope[5]$_DFF_P_ to the
scan input of u_outres.datapath[1].u_phase.bend[4]$_DFFE_PP_ with +7.1 ps,
through the H-tree buffer clock_h1_1 (27.7 ps and 24.2 ps on the two clock
paths) and the flop's QN (23.8 ps). The ECO's own paths keep the stage's
margin: after routing it found no setup or hold miss through a new cell or a
rerouted net.

.. table:: ECO 2 against its bounds

   ================ ======= ======= ==========================
   Count            Bound   g5      Source
   ================ ======= ======= ==========================
   Cells added      30      17      sign-off frozen and goals
   Cells removed    20      7       sign-off frozen and goals
   Cells resized    5       0       sign-off frozen and goals
   Cells moved      0       0       sign-off frozen and goals
   Nets rerouted    60      38      sign-off frozen and goals
   ================ ======= ======= ==========================

The stage's own report counts 14 rerouted start nets and 17 new nets, and
the sign-off counts 38 rerouted nets. The frozen check allowed the 7
placement changes and the 2 clock tree sinks of its except list.

The whole sign-off with ``--release`` then ended in SIGNOFF PASS with 32
checks passed and antenna and levels not applicable (runs/g5_release.rst,
section 1).

5 Four-state power-up results
=============================

The four-state simulation releases the resets in each order at each reg_clk
period from an all-unknown start and requires every control output, every
gate latch and each of the 5,790 flops that have a reset known at the end.
It ran on g5's synthesized netlist (1,128 gates) and final netlist (1,179
gates, after the tree builder's gate copies), and on release 2.0's final
netlist as the bad case.

.. table:: Four-state power-up runs

   ================== =============== ======== ======== ========
   Netlist            Released first  4.0 ns   16 ns    100 ns
   ================== =============== ======== ======== ========
   g5, synthesized    rst_n           pass     pass     pass
   g5, synthesized    reg_rst_n       pass     pass     pass
   g5, final          rst_n           pass     pass     pass
   g5, final          reg_rst_n       pass     pass     pass
   g4 (release 2.0)   rst_n           fail     fail     fail
   g4 (release 2.0)   reg_rst_n       pass     pass     pass
   ================== =============== ======== ======== ========

Release 2.0 fails at 4.0 ns as well in this simulation, although its fault
needs a reg_clk period above about 5.9 ns, because toggle_count counts an
unknown toggle before the register side's reset arrives and stays unknown.
Only the run at 100 ns with rst_n first is the kept bad case. The workload
of the sign-off bench passes from an all-unknown start on g5's final
netlist, so the gate activity of release 2.1 starts from that state too; on
releases 1.1 and 2.0 it fails at 64.2 ns.

6 Not run or not met
====================

- The checked power-up of the bench runs at 100 ns with rst_n released
  first only; the other order at 100 ns is judged by the four-state
  simulation alone (review, section 4, X7).
- The first acknowledge after a register port reset is exactly 12 reg_clk
  cycles at 4.0 ns with every synchronizer late, with no margin to the
  handshake's bound; the bench judges it to 0.5 ps (X8).
- The leaf trees keep their 227 delay buffers (open item clock_balance).
