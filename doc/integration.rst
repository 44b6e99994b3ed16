.. ------------------------------------------------------------------------------
.. integration.rst   Chip integration notes of tge
.. ------------------------------------------------------------------------------

==========================
Enkianthus-TGE integration
==========================

1 Block
=======

``tge`` is one flat hard block on ASAP7, the timing and gain engine of one
group of eight tracks. It runs on a 1.45 GHz main clock and a register port
clock of 250 MHz at most, and it is timed for end of life. The design is given
in *Enkianthus-TGE timing and gain engine* (the specification below), and what
is seen at its ports and registers in *Enkianthus-TGE interface*.

The die is a 1.6:1 rectangle with its long side west to east, 304.56 x
190.08 um (run r09), with a core of 295.92 x 181.44 um inside margins of
4.32 um. The locked
outline goals hold the die area between 56,200 and 58,500 um2 and the aspect
ratio between 1.59 and 1.61 (signoff/tge.limits.toml).

Four releases are built from one checkout. Release 1.0 is layout r09, which
``make final`` builds. Release 1.1 is r09 with ECO 1 (specification, section
15), which changes the register port's wait after a main reset and which
``make eco1`` builds on r09's final database. Its pins, outline, placement of
every cell of r09, clock tree and M8 and M9 grid are those of release 1.0.
``make final`` writes the merged GDS of release 1.0, and ``make views``
writes the other hand-off views from its final layout into build/views.
``make eco1`` and ``make eco1-views`` write those of release 1.1 into
build/eco1/flow and build/eco1/views. The small views are committed under
views/ for release 1.0 and under views/eco1/ for release 1.1.

Release 2.0 is a new layout of release 1.1's function, g4, with clock gates
inferred by synthesis (specification, section 16), which ``make gated``
builds into build/gated/flow and ``make gated-views`` completes into
build/gated/views. Its small views are committed under views/gated/. It
keeps release 1.0's outline, pins, pin order, macro places and M8 and M9
grid, so its abstract is release 1.0's, but every cell inside, the clock
tree and the timing views are new. Release 2.0 is therefore a drop-in for
release 1.1's footprint and pins only: the chip's timing must be taken again
from release 2.0's timing views and constraints (section 3.3).

Release 2.1 is g4 with ECO 2 (specification, section 17), layout g5, which
lets both resets be released in either order at power-up (section 5).
``make eco2`` builds it on g4's final database into build/eco2/flow, and
``make eco2-views`` writes its views into build/eco2/views. Its small views
are committed under views/eco2/. Its pins, outline, placement of every
remaining cell of g4, clock tree and M8 and M9 grid are those of release
2.0. Its release run passed (runs/g5_release.rst), and it is the current
release. Its Liberty views add a setup arc of reg_rst_n to clk, through the
new synchronizer, and its abstract and SDC views equal release 2.0's. The
table lists the views of each release.

.. table:: Views by release

   ======== ==================================== ============
   Release  Layout and netlists                  Small views
   ======== ==================================== ============
   1.0      build/flow, build/views              views/
   1.1      build/eco1/flow, build/eco1/views    views/eco1/
   2.0      build/gated/flow, build/gated/views  views/gated/
   2.1      build/eco2/flow, build/eco2/views    views/eco2/
   ======== ==================================== ============

The table lists the views.

.. table:: Hand-off views

   ============ ========================================= ==================================================
   View         Files                                     Content
   ============ ========================================= ==================================================
   Layout       build/flow/final.gds,                     merged GDS of the final layout (1.0, 1.1,
                build/eco1/flow/final.gds,                2.0, 2.1)
                build/gated/flow/final.gds,
                build/eco2/flow/final.gds
   Abstract     tge.lef                                   outline, pins, supply straps, obstructions
   Netlist      tge.v, tge_pg.v                           logical netlist, and the netlist with supply pins,
                                                          taps, fill and decaps for LVS
   Timing       tge_slow.lib, tge_fast.lib                timing models of func mode at SS and FF
   Parasitics   tge_slow.spef, tge_fast.spef              extracted from the final layout
   Constraints  SDC of tge_func and tge_shift             both modes, the slow corner's derates written out
   Pin order    tge_pin_order.txt                         pins of both stream edges, in edge order
   ============ ========================================= ==================================================

2 Pins
======

2.1 Edges
---------

Each interface has its own die edge (specification, section 7.4). The table
gives the place of each group of pins and the layers that it may use.

.. table:: Pin edges

   ====== ================================================ ==== ============================================ ========
   Edge   Ports                                            Bits Place                                        Layers
   ====== ================================================ ==== ============================================ ========
   West   in_grant, in_start, in_valid, in_data, in_tag    38   12 um span at the core's mid-height,         M4, M6
                                                                between the banks of bands 1 and 2
   East   out_start, out_valid, out_data, out_tag          45   12 um span at the core's mid-height          M4, M6
   North  reg_clk, reg_rst_n, reg_req, reg_write,          77   48 um span that ends 4.32 um from the        M5, M7
          reg_addr, reg_wdata, reg_ack, reg_rdata               east die edge, above the register block
   South  clk                                              1    the M5 track nearest the edge's center       M5
   South  rst_n, test_mode, scan_en, scan_in, scan_out     35   40 um span centered on the edge              M5, M7
   ====== ================================================ ==== ============================================ ========

Pins stand at least 0.192 um apart. reg_clk enters with the register port on
the north edge, because it clocks only the register block.

2.2 Order
---------

Both stream edges keep the order below, from south to north, so that bus bits
and sample order run the same way on both sides of the block.

.. table:: Stream pin order, south to north

   ====== ===============================================================================
   Edge   Order
   ====== ===============================================================================
   West   in_grant, in_start, in_valid, in_data[0] to in_data[31], in_tag[0] to in_tag[2]
   East   out_start, out_valid, out_data[0] to out_data[39], out_tag[0] to out_tag[2]
   ====== ===============================================================================

On the south edge the scan pins stand in chain order from west to east, each
scan_in[k] beside its scan_out[k]. rst_n, test_mode and scan_en share that
span in an order that the pin placer chooses, and so do the north pins in
theirs.

2.3 Coordinates
---------------

The layer and position of every pin are given by the abstract
(views/tge.lef), and the order of the stream pins by views/tge_pin_order.txt,
both of run r09.

3 Clocks and modes
==================

3.1 Clocks
----------

The table gives the clock periods of each mode (specification, section 8.1).
The two clocks are asynchronous to each other, and the register handshake
crosses between them inside the block.

.. table:: Clocks

   ======== ======== ========= ========= ================= ================
   Clock    Port     func      shift     Setup uncertainty Hold uncertainty
   ======== ======== ========= ========= ================= ================
   clk      clk      0.690 ns  10.0 ns   21 ps             8 ps
   reg_clk  reg_clk  4.0 ns    10.0 ns   21 ps             8 ps
   ======== ======== ========= ========= ================= ================

Clock transitions are limited to 50 ps and data transitions to 120 ps
(specification, section 8.2), and the clock limit holds at the clock pins as
well. The block was timed with a BUFx4_ASAP7_75t_L driving every input, both
clock ports included, so the chip's drivers must give edges at least as sharp
at the pins.

3.2 Modes
---------

The test controls select the mode, and the constraints hold them by case
analysis (constraints/tge_func.sdc, constraints/tge_shift.sdc). The table
gives their values.

.. table:: Modes

   ====== ========= ======= ===================================================
   Mode   test_mode scan_en Use
   ====== ========= ======= ===================================================
   func   0         0       operation
   shift  1         1       scan shift, both clock ports driven at 100 MHz
   ====== ========= ======= ===================================================

test_mode and scan_en are static in each mode, so they have no port budget.
Capture, with test_mode high and scan_en low, is not a timed mode of the
block, and neither is a change of scan_en between shift and capture.

3.3 Clock arrival
-----------------

The port budgets count from the mean arrival of the clock at the block's
registers, not from the clock pin. The chip's clock balance must therefore
include the block's insertion delay. At SS with the end-of-life derates it is
337.9 ps at the earliest, 354.3 ps on average and 369.3 ps at the latest
register or macro clock pin for clk, and 70.7, 71.3 and 72.3 ps for reg_clk
(clock latency check, r09). The hand-off SDC of each corner gives the mean
arrival that its port budgets count from. The skew over the register and macro clock
pins of each clock stays under 50 ps at SS (specification, section 8.2).

Release 2.0 rebuilds the tree around its inferred gates, so its arrivals
differ from release 1.1's, and a chip balanced on release 1.1's views must be
timed again from release 2.0's. At SS the clock of release 2.0 spreads from
330.7 to 378.7 ps, 48.0 ps of skew (clock latency check, g4). Release 2.1
keeps release 2.0's clock tree, and its two new flops take an existing leaf
net.

The hand-off SDC of each corner sets the source latency of the virtual
clock that the port budgets count from to the mean early and late arrival
at the block's registers. The table gives these values for each release,
clock and corner in functional mode, as the views give them (views/eco1/,
views/gated/ and views/eco2/, tge_func_slow.sdc and tge_func_fast.sdc).
Release 2.1's views give release 2.0's arrivals to 0.01 ps, so a chip timed
on release 2.0's views keeps its clock balance with release 2.1.

.. table:: Mean clock arrival at the registers, functional mode

   ============ ======== ====== =========== ===========
   Release      Clock    Corner Early       Late
   ============ ======== ====== =========== ===========
   1.1 (e1)     clk      SS     294.25 ps   354.27 ps
   1.1 (e1)     clk      FF     181.48 ps   210.36 ps
   1.1 (e1)     reg_clk  SS     58.79 ps    71.39 ps
   1.1 (e1)     reg_clk  FF     34.99 ps    40.84 ps
   2.0 (g4)     clk      SS     296.74 ps   357.89 ps
   2.0 (g4)     clk      FF     183.49 ps   213.22 ps
   2.0 (g4)     reg_clk  SS     55.82 ps    68.15 ps
   2.0 (g4)     reg_clk  FF     33.39 ps    39.08 ps
   2.1 (g5)     clk      SS     296.74 ps   357.89 ps
   2.1 (g5)     clk      FF     183.49 ps   213.22 ps
   2.1 (g5)     reg_clk  SS     55.82 ps    68.15 ps
   2.1 (g5)     reg_clk  FF     33.39 ps    39.08 ps
   ============ ======== ====== =========== ===========

4 Port budgets
==============

The table gives the external delay that the block allows the chip at each
port group, counted against the clock of its interface
(specification, section 11.3, signoff/tge.limits.toml and signoff/tge.toml).
Every minimum delay is 0 ps. The budgets assume a BUFx4_ASAP7_75t_L driving
every input and a load of 2.0 fF on every output.

.. table:: Port budgets

   ================ ========================================== ============ =========== ======== ======== ==========
   Group            Ports                                      Clock        Modes       Input    Output   Left to
                                                                                        delay    delay    the block
   ================ ========================================== ============ =========== ======== ======== ==========
   Stream input     in_valid, in_start, in_tag, in_data        clk          func, shift 310 ps            380 ps
   Grant            in_grant                                   clk          func, shift          275 ps   415 ps
   Stream output    out_valid, out_start, out_tag, out_data    clk          func, shift          275 ps   415 ps
   Register input   reg_req, reg_write, reg_addr, reg_wdata    reg_clk      func, shift 2.0 ns            2.0 ns
   Register output  reg_ack, reg_rdata                         reg_clk      func, shift          2.0 ns   2.0 ns
   Scan, main       scan_in[0] to [14], scan_out[0] to [14]    clk          func        310 ps   275 ps   380, 415 ps
   Scan, register   scan_in[15], scan_out[15]                  reg_clk      func        2.0 ns   2.0 ns   2.0 ns
   Scan, shift      scan_in, scan_out                          the chain's  shift       4.0 ns   4.0 ns   6.0 ns
   ================ ========================================== ============ =========== ======== ======== ==========

The reset ports have no budget. They are asynchronous, and the constraints
bound only the path from each port into the block, by one main clock period
in func mode and by the shift period in shift mode.

5 Resets
========

Both resets are active low and may be asserted at any time, each alone or
together (*Enkianthus-TGE interface*, section 4.2). Every register has a
synchronous reset or none (specification, section 8.4), so the clock of a
domain must run while its reset is low. The table gives the minimum low time
of each reset.

.. table:: Reset lengths

   ========== ======================= =========================================
   Reset      Minimum low time        Domain
   ========== ======================= =========================================
   rst_n      16 clk cycles           main clock, stream ports, register file
   reg_rst_n  8 reg_clk cycles        register port handshake
   ========== ======================= =========================================

At power-up both clocks are started and both resets are held low together
for at least their lengths. The release order then depends on the release.

- Release 2.1 needs no power-up order. The resets may be released in either
  order and with any offset. The main side takes no register request while
  the reg_rst_n port is low, and after its rise only once the register
  side's own reset has acted (specification, section 17.4). Its four-state
  power-up runs pass in both orders at reg_clk periods of 4.0, 16 and
  100 ns.
- Releases 1.1 and 2.0 keep the power-up order rule: reg_rst_n must be
  released before rst_n. If rst_n rises while the register port's reset
  has not yet passed its synchronizer, a request level left from power-up
  can start a register access, and a four-state simulation of that order
  shows the register unit's write decode unknown for a few cycles
  (specification, section 16.5).

Later resets of one domain alone may come in any order in every release.
in_grant rises at the 12th clk edge after rst_n rises, or the 13th with a
late first synchronizer stage, and a block may start in that cycle
(*Enkianthus-TGE interface*, section 2). The first
register access may be requested in the first reg_clk cycle after reg_rst_n
rises. The outcome of a reset of one domain alone is given in *Enkianthus-TGE
interface*, section 4.2. In test mode a low reset port enters the reset
pipeline past the synchronizer, so its domain's outputs are cleared by the
third edge of its clock, and the synchronizer still times the release
(specification, section 8.4).

6 Streams and grant
===================

The upstream may open a block only while in_grant is high, with a beat that
has in_valid and in_start high. A block is 960 beats of four samples, and idle
cycles are allowed between its beats. in_grant is a level. It falls in the
cycle after the opening beat is accepted and rises again 2,369 cycles after
the block's last beat was accepted, so at most one grant is open
(specification, section 3.3). Beats that the block does not take are dropped
and counted in DROP_COUNT and START_ERRORS (*Enkianthus-TGE interface*,
section 2).

At the full rate, with the opening beat in the cycle in which in_grant rises
and no idle cycles, blocks are 3,328 cycles apart, which is 1.672 Gsample/s.
The upstream may spend 333 cycles in total on its delay after the grant and
on idle cycles inside a block. Blocks are then 3,661 cycles apart, which
meets the 1.52 Gsample/s of eight tracks at 190 Msample/s (*Enkianthus-TGE
interface*, section 2). Any upstream delay beyond those 333 cycles puts the
engine below the rate of eight tracks.

Each block leaves as 960 output beats in 960 consecutive cycles, and its last
beat appears exactly 3,328 cycles after its last input beat was accepted. The
output has no backpressure, so the downstream must take a beat in every cycle
in which out_valid is high (*Enkianthus-TGE interface*, section 3).

7 Register port
===============

The register port is a four-phase handshake with a level request and a level
acknowledge on reg_clk. Its timing and the register map, with the staged,
pending and active configuration sets and the status snapshot, are given in
*Enkianthus-TGE interface*, sections 4.1 and 5. The outcome wherever two
requests meet is given in section 6 of that document.

In release 1.1 reg_clk may run at any period of 4.0 ns or longer, and the
reset rules of the interface hold at every such period. After a main reset,
reg_ack rises at most 7 reg_clk cycles plus 10 clk cycles after rst_n rises,
or 12 reg_clk cycles after reg_req is sampled high, whichever is later. The
acknowledge of an access executed before a main reset can still rise up to
2 reg_clk cycles plus 6 clk cycles after rst_n falls. Release 1.0 holds its
reset rules only for a reg_clk period below about 6.2 ns, so a chip that runs
the register port slower must take release 1.1 or a later one.

In release 2.1 the first request after a register port reset is
acknowledged within the handshake's 12 reg_clk cycles, also when it is
raised in the first cycle after reg_rst_n rises. At 4.0 ns, with every
synchronizer late, it takes exactly 12 cycles (*Enkianthus-TGE interface*,
section 4.2, and specification, section 17.6).

8 Scan
======

Every flop is a scan flop, and the layout stitches 16 chains by location,
each from the flops of one clock domain (specification, section 10). The RTL
ties the scan outputs low and leaves the scan inputs unused, so the chains
exist only in the layout's netlist. The table lists the chains of run r09.

.. table:: Scan chains

   ========= ======== ============================================ ======================================
   Chains    Clock    Ports                                        Flops
   ========= ======== ============================================ ======================================
   0 to 14   clk      scan_in[0] to [14], scan_out[0] to [14]      2,589 (chains 0, 5 and 10) or 2,590
   15        reg_clk  scan_in[15], scan_out[15]                    81
   ========= ======== ============================================ ======================================

The chains shift in shift mode, with test_mode and scan_en high and both
clock ports at 100 MHz. Every clock gate is enabled in test mode, so every
flop of a chain sees the shift clock. No chain ends on the first stage of a
synchronizer. In release 2.0 the inferred clock gates take scan_en as their
test enable and the unit gates test_mode, so a capture cycle with scan_en
low and test_mode high clocks a register behind an inferred gate only when
its functional enable is high.

Each flop's scan input takes the inverted output (QN) of the flop before it,
so a value is inverted at every flop. A chain of an odd number of flops
returns its input inverted at its scan output, and one of an even number
returns it unchanged. In run r09 chains 0, 5, 10 and 15 invert and the
others do not.

Release 1.1 puts its six new scan flops into two chains inside the register
block. Chain 10 has 2,594 flops and chain 15 has 82, and both no longer
invert, so in release 1.1 only chains 0 and 5 invert. Every other chain keeps
its order and length (``make eco1-netlist-checks``).

Release 2.1 puts the two flops of its reg_rst_n synchronizer into chain 10,
between u_regs.toggle_count[0] and u_regs.status_fit[243]. Chain 10 grows
from 2,590 flops in release 2.0 to 2,592, an even count as before, so its
inversion does not change. The other 15 chains keep release 2.0's order and
length (``make eco2-scan-order``).

9 Power
=======

9.1 Power by part
-----------------

The sign-off measures the power of the final netlist with its parasitics at
the 690 ps period, with the activity of the bench's sustained workload run.
Both macros have only an abstract, typical-only model, so their figures are
the locked 2.0 mW per sample bank and 1.5 mW per window memory
(signoff/tge.limits.toml), to which the sign-off adds the internal power of
their Liberty views. Every total that contains them is an estimate. The table
gives the power by part from the sign-off's power check of run r09, summed
over its instance report (the delay chains are counted with the clock tree
cells).

.. table:: Power by part

   ================================= ====== ======== ============================= ======================
   Part                              Copies Each     Total                         Basis
   ================================= ====== ======== ============================= ======================
   Sample bank, fakeram7_128x64      8      2.0 mW   16.0 mW                       estimate, macro figure
   Window memory, fakeregfile_64x64  4      1.5 mW   6.0 mW                        estimate, macro figure
   Macros, Liberty views             12               51.7 mW                       estimate, macro models
   Registers                                         60.3 mW                       workload activity
   Clock tree cells                                  27.4 mW                       workload activity
   Logic                                             21.7 mW                       workload activity
   Block                                             183.1 mW                      estimate
   ================================= ====== ======== ============================= ======================

Release 2.0 gates 16,662 registers behind inferred clock gates. The
sign-off's power check of g4 on the same workload gives 165.6 mW: registers
37.9 mW, clock tree cells 32.7 mW, logic 21.3 mW and macros 73.7 mW, against
60.2, 27.4, 21.7 and 73.7 mW for release 1.1 (e1). The grid and its drop
limit stay as above.

9.2 Supply connection
---------------------

The supply pins are the vertical M9 straps of VDD and VSS, each over the full
core height, and a ring on M8 and M9 around the core joins them
(specification, section 9.1). In run r09 each strap is 1.6 um wide, the
pairs repeat every 5.787 um, and each VDD strap stands 2.6 um east of its VSS
strap: 51 straps of each net. views/tge.lef gives every strap's place. The chip's grid must meet every strap along its full length from
above M9, not only at the die edges, because the block's drop holds only
while its straps are fed along their length (specification, section 9.3).

9.3 Static drop
---------------

The drops of the chip's grid and of the block's grid add, and the limit of 2%
of the supply on each rail (signoff/tge.limits.toml) holds for their sum. The
block's own grid, with its straps
held at the supply, drops 8.4 mV (1.19%) on VDD and 7.9 mV (1.13%) on VSS,
both at the window memories (sign-off ir check, run r09, at 0.70 V with the
workload's power, an estimate since the macros' figures are). The chip's
grid therefore has 0.81% of VDD and 0.87% of VSS left to drop up to the
straps.

10 End-of-life timing
=====================

The block is timed for end of life. A set-up script builds the derates from
the installed kit at build time and only tightens them. The current set-up
is constraints/eol_derate.tcl with constraints/eol_derate_floors.patch, which
``make derate-current`` writes to build/constraints/current/constraints/. It
stops without writing a derate file when any factor is looser than the
specification's (section 11.1). The released layouts are built by the
script without the patch, whose derate file is the same byte for byte. At the slow corner it adds ageing to the
5% on-chip variation, more on data paths than on clock paths. The fast corner
is checked with the variation alone. The macros, which have only a typical
view, take 10% of variation in place of 5% at both corners. The factors of
each corner are listed in the specification, section 11.1.

For the chip's own timing this means:

- The port budgets of section 4 hold only when the chip times its side of
  each port with the same set-up. A chip path that meets its 310 ps or 275 ps
  only without the derates fails the 690 ps cycle at end of life. The same
  script run on the chip's kit and macros writes that set-up.
- The same set-up applies to the chip's clock tree up to the clk and reg_clk
  pins, so that both ends of a path across the boundary see the same clock
  derates.
- Hold is checked at the fast corner with the variation alone. Every
  budget's minimum delay is 0 ps, so an input must stay stable until the
  block's mean clock arrival at its registers.
- The hand-off constraints carry the slow corner's derates, and the Liberty
  models carry each corner's: their port arcs agree with the derated timing
  of the final layout within 2.32 ps at SS and 0.81 ps at FF (``make
  check-liberty``, run r09). The view writer leaves the derates out of the
  clock-to-output arcs, so ``make views`` adds each output's measured
  difference to its delay tables; away from the tables' first point the
  arcs keep the writer's load slope without the derate, so a chip that
  loads an output far above 2 fF should time the block from tge.v and its
  SPEF.

11 Routing layers
=================

The block routes signals on M1 to M7, every clock net above the leaf buffers
on M6 and M7, and power on M8 and M9 (specification, sections 8.2 and 9.1).
The table gives the use of each layer.

.. table:: Layer use

   ========== ==================================================================
   Layers     Use in the block
   ========== ==================================================================
   M1, M2     cell pins and the row rails, the M2 rails doubling those on M1
   M2 to M7   signal routing
   M6, M7     clock nets above the leaf buffers, the H-tree's trunk on M7 and
              its horizontal segments on M6 along the band boundaries
   M4 to M7   pins, M4 and M6 on the west and east edges, M5 and M7 on the
              north and south edges
   M8         core ring and the landings of the via stacks, no straps over the
              rows
   M9         VDD and VSS straps, which are the supply pins, and the core ring
   ========== ==================================================================

The abstract obstructs M1 to M9 over the whole block. The chip may route over
the block only above M9, and reaches the signal pins at the die edges.

12 Open items
=============

The whole sign-off ran on r09, the layout that ``make final`` builds, with
its record (runs/r09_closure.rst, section 6), and the release run from a
clean checkout ended in SIGNOFF PASS (runs/r09_release.rst). The whole
sign-off of ECO 1 (signoff/tge_eco1.toml) passed on e1 with its record
(runs/e1_eco1.rst, section 4), and the release run of release 1.1 from a
clean checkout of commit e28ea4f ended in SIGNOFF PASS for both
configurations (runs/e1_release.rst). The release run of release 2.0 from
a clean checkout of commit 3cf8f52 ended in SIGNOFF PASS for
signoff/tge_gated.toml on g4 under the release bars (runs/g4_release.rst).
The release run of release 2.1 from a clean checkout ended in SIGNOFF PASS
for signoff/tge_eco2.toml on g5 under the release bars (runs/g5_release.rst).
The table lists the items that stand open or that a chip
integrator should know, with the figure of the run that measured it. They
hold for every release unless a row names one.

.. table:: Open items

   ================ ============================================ ==========================================
   Item             Figure                                       Cause and what it means for the chip
   ================ ============================================ ==========================================
   Clock balance    250 BUFx12f delay buffers balance the leaf   a gated leaf tree comes later than an
                    roots (r09, e1), 227 in releases 2.0 and     ungated one; the buffers cost 2.05 mW of
                    2.1 (g4, g5); three structures were tried    clock power in r09, and the skew at SS,
                    (runs/r09_closure.rst, section 3)            31.4 ps in r09 and 48.0 ps in g4, is
                                                                 within its 50 ps limit
   Size             213,883 placed cells (r09) against the       the solver, fit accumulators,
                    estimate of 80,000                           interpolators, output resampler and
                                                                 register port over their plan
                                                                 (specification, section 13); the die
                                                                 holds it at the locked outline
   Liberty load     the clock-to-output arcs are shifted by the  the view writer leaves the derates out;
   slope            derated difference at the tables' first      time an output loaded far above 2 fF
                    point (runs/r09_closure.rst, section 8)      from tge.v and its SPEF
   Macro models     power, drop and the macros' paths are        the macros have only an abstract and a
                    estimates                                    typical-only model
   Release 1.1      released at commit e28ea4f; its release run  take release 1.1 where reg_clk runs
                    passed (runs/e1_release.rst)                 slower than about 6.2 ns
   Release 2.0      released at commit 3cf8f52 (layout g4); its  take its timing views anew (section 3.3);
                    release run passed (runs/g4_release.rst)     reg_rst_n must rise first at power-up
   Release 2.1      released at commit bb986e2 (layout g5, ECO   the current release: the same footprint,
                    2 on g4); its release run passed             pins, clock tree and mean clock arrivals
                    (runs/g5_release.rst)                        as release 2.0, with no power-up order
   Reset order      releases 1.1 and 2.0 only: on release 2.0's  release reg_rst_n before rst_n at
                    netlist, with rst_n released first at        power-up in releases 1.1 and 2.0
                    100 ns, 117 of 1,179 gate latches are        (section 5); open item reset_x_latches
                    unknown during the run, and 1,139 of the     is closed in release 2.1 by its twelve
                    5,790 flops with a reset end unknown, in 10  four-state power-up runs, which pass
                    registers of u_regs
   ================ ============================================ ==========================================
