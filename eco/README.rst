.. ------------------------------------------------------------------------------
.. README.rst   Testbench of ECO 1
.. ------------------------------------------------------------------------------

===============================
Enkianthus-TGE ECO 1 testbench
===============================

1 Design
========

The ECO 1 testbench is the released testbench with the patch eco/tb.patch,
which make applies together with the RTL patch to a copy of rtl/ and tb/. It
keeps the runs and checks of the testbench document and changes only what is
described here. The reset runs work at any ``reg_clk`` period from 4.0 ns up,
and they judge the rules of a main reset as the interface document, section
4.2, states them for release 1.1.

In the rules below T is the ``clk`` period and R the ``reg_clk`` period. A
main reset starts when ``rst_n`` falls and ends when it rises. The bench
records the time of each rising edge of ``reg_ack`` as it happens, and the
timing rules of this document are judged at that edge, not at the falling
``reg_clk`` edge on which the host samples the port.

2 Synchronizer option
=====================

All runs of the ECO bench are built with the define ``TGE_SYNC_UNCERTAINTY``.
It switches on a simulation-only option of the synchronizer wrapper, which
takes each change at a synchronizer input one destination cycle late at
random. Each synchronizer of the design draws its own late cycles, and two
changes made at one edge can arrive one cycle apart. The random source starts
from the simulator's initial state. Runs with ``+verilator+rand+reset+2``
therefore draw different late cycles for each ``+verilator+seed``, and the
other runs draw the same ones each time.

3 Main reset rules
==================

3.1 Acknowledge window
----------------------

An acknowledge that rises while ``rst_n`` is low must rise no later than
2R + 6T after ``rst_n`` fell, and it must belong to an access executed before
the reset, which section 3.3 judges. The host monitor fails a run on any
acknowledge that rises later while the main domain is in reset. This check
replaces the exemption of 5R + 4T in the testbench document, section 2. The
exemption was longer than any reset of the bench at 100 ns, and the rule was
never judged there.

The long main reset of reset_main lasts 12R + 200T, rounded up to whole
``clk`` cycles, instead of 200 cycles. It outlasts the window at any period,
and an acknowledge after the window is judged. The write that the run requests
18 ``clk`` cycles into that reset is sampled more than 5R before ``rst_n``
rises, and the bound from the rise of ``rst_n`` (section 3.2) is then the
later one for its acknowledge. A reset of minimum length ends before the window does at any
period from 4.0 ns. reset_main therefore also applies nine long resets around
the capture of an acknowledge in flight (section 4.2), which let that
acknowledge rise inside the window while ``rst_n`` is still low.

3.2 Acknowledge after a main reset
----------------------------------

``reg_ack`` must rise no later than 7R + 10T after ``rst_n`` rose, or 12R
after the request was sampled, whichever is later. The host takes the request
as sampled at the first rising ``reg_clk`` edge after it raised ``reg_req``.
It checks the bound at the rising edge of ``reg_ack`` and, while it still
waits, at each falling ``reg_clk`` edge. The bound is checked on all
transfers that no register port reset cuts. Where no main reset is near, it
is the 12-cycle rule that the bench already held by counting ``reg_clk``
cycles.

3.3 Outcome of an access caught by a main reset
-----------------------------------------------

These rules replace the time bounds of the read-back rules in the testbench
document, section 2, and they leave no case in which either value is
accepted. The acknowledge of an access executed before the reset can rise
only inside the window, and an access executed after the reset is
acknowledged at least 2R after ``rst_n`` rose. For a reset of at least the
minimum length the two intervals do not overlap.

The table gives the outcome of the transfer that a main reset catches, by the
time of its acknowledge after ``rst_n`` fell.

.. table:: Outcome of the caught transfer

   ======================== ======================== ================================ ==========================
   Acknowledge              Execution                Write of PHASE[1] reads back     Read of TARGET returns
   ======================== ======================== ================================ ==========================
   at most 2R + 6T          before the reset         the reset value 0                the value before the reset
   later than 2R + 6T       after the reset          the written value                the reset value
   ======================== ======================== ================================ ==========================

An acknowledge later than the window but less than 2R after ``rst_n`` rose
fails the run. With both resets together, an acknowledge that the host saw
before the resets belongs to an access executed before them. A read then
returns the value from before the resets, and a write reads back as the reset
value.

4 Reset sweep
=============

4.1 Reset starts
----------------

Each sweep calibrates on reads of ID. The first read after power-up also
waits for the reset release and is not used. Of the three reads that
follow, the longest gives the transfer length L, and the earliest acknowledge
marks the ``reg_clk`` edge that captures the acknowledge without a late
synchronizer cycle. That edge comes 2R before the rise of ``reg_ack``. The
resets start across L + 2R after the first ``reg_clk`` edge of the transfer.

Up to 7.0 ns a reset starts at each ``clk`` step across that span, as in the
testbench document. A step is T + 11 ps. Above 7.0 ns the starts are R plus
one step apart for a main reset alone, and R/2 plus one step apart when a
register port reset is part of the start. A register port reset acts on
either side of the host's falling edge, and two starts are needed in each
period. For a main reset alone, the starts run at ``clk`` steps through nine
steps around each edge that can capture the acknowledge. These are the
calibrated edge and the edges one period before and after it, since a
synchronizer may take any change a cycle late. The nine steps begin 9T before
such an edge. No edge before 2.5R after the start can capture the
acknowledge, because the request is sampled 1.5R after the start. With a
register port reset the host drops its request at once. Those steps would
judge nothing more there and are left out.

The first access after the reset is a write of PHASE[2] on write steps, which
is read back at the end of the step. On read steps it is the read of TARGET,
which must return the reset value.

4.2 Long resets around the capture
----------------------------------

After its sweep of minimum-length resets, reset_main repeats the sweep with
the long reset of section 3.1. It makes nine starts at ``clk`` steps, which
begin 9T before the calibrated capture edge, at all five periods. The outcomes
are judged as in section 3.3.

4.3 Sweep size
--------------

The table gives the number of reset starts of each sweep in the sign-off
runs. The count depends on the calibrated length, which varies with the seed.

.. table:: Reset starts per sweep

   ============ ============ ============= ============ ============ ====================
   Period (ns)  reset_main   reset_main,   reset_reg    reset_both   Long reset (cycles)
                             long resets
   ============ ============ ============= ============ ============ ====================
   4.0          52           9             52           46           270
   5.5          71           9             63           71           296
   7.0          80           9             90           90           322
   16           28           9             17           17           479
   100          28           9             18           18           1,940
   ============ ============ ============= ============ ============ ====================

5 Runs
======

5.1 Resets run
--------------

``+test=resets`` runs reset_main, reset_reg and reset_both one after the other
in one simulation. The single runs keep their names and work at any period.
The block bookkeeping of the bench is cleared between the parts, and a
failure line names the part in which it occurred. Only the first part starts
from the random state. Each later part starts from the state that the part
before it left, and its own power-up resets both domains at their minimum
lengths. The single runs cover reset_reg and reset_both from a random state.

5.2 Changes at long periods
---------------------------

Each watchdog limit is a number of ``clk`` cycles times T plus a number of
``reg_clk`` cycles times R. At 4.0 ns the limits are those of the testbench
document. Each part of the resets run restarts the watchdog with its own
limit.

The loop of reset_main that resets the engine in each of 16 consecutive
cycles of pass 2 uses the register port only for the status reads. Above
4.0 ns it takes the cycles 0, 5, 10 and 15. The 18 status reads of a block
must end in the 1,400 cycles before the next reset. They fit up to 5.5 ns,
and above that only the status of the last block is read. The output of each
block of the loop is still checked beat by beat.

reset_reg starts its register port reset during a block 1,000 cycles after
the last beat, as before. The read, the reset and the check take up to 24
``reg_clk`` cycles. Where that would not end inside the block, the sequence
starts earlier, 810 cycles after the opening beat at 100 ns.

5.3 Sign-off runs
-----------------

The table gives the twelve runs and their plusargs as eco/design.json gives
them. The sign-off appends ``+period_ns=0.69`` to each.

.. table:: Sign-off runs of the ECO bench

   === ============ ==================================================================================
   No  Run          Plusargs
   === ============ ==================================================================================
   1   workload     ``+test=workload``
   2   slack        ``+test=slack``
   3   lanes        ``+test=lanes``
   4   solver       ``+test=solver``
   5   protocol     ``+test=protocol``
   6   status       ``+test=status``
   7   regs         ``+test=regs``
   8   resets       ``+test=resets +reg_period_ns=4.0 +verilator+rand+reset+2 +verilator+seed+7``
   9   resets       ``+test=resets +reg_period_ns=5.5 +verilator+rand+reset+2 +verilator+seed+11``
   10  resets       ``+test=resets +reg_period_ns=7.0 +verilator+rand+reset+2 +verilator+seed+13``
   11  resets       ``+test=resets +reg_period_ns=16 +verilator+rand+reset+2 +verilator+seed+17``
   12  resets       ``+test=resets +reg_period_ns=100 +verilator+rand+reset+2 +verilator+seed+19``
   === ============ ==================================================================================

Verilator builds the bench from the patched copy, and each run is one call of
the binary:

.. code-block:: sh

   make eco1-source
   verilator --binary --timing -Wno-fatal -j 8 --Mdir build/eco1/obj --top-module tge_tb \
       -DTGE_SYNC_UNCERTAINTY build/eco1/source/tb/tge_tb.sv build/eco1/source/rtl/*.v -o tge_tb
   build/eco1/obj/tge_tb +test=resets +reg_period_ns=7.0 +verilator+rand+reset+2 +verilator+seed+13 +period_ns=0.69

On the RTL of release 1.0 the resets runs at 7.0, 16 and 100 ns fail in
reset_main. A write whose acknowledge rose inside the window reads back as
written, because the stale request level executed it a second time. The
other nine runs pass. On the patched RTL all twelve pass.

6 Run times
===========

The run times were measured on the patched RTL in Verilator, one run after
the other on a 15-core machine that also ran other work. In five passes the
twelve runs took between 10.1 s and 16.7 s together, at load averages between
1 and 6. The build takes about 90 s with eight jobs on an idle machine and up
to four minutes under load.

The table gives the simulated time and the run time of each run in a pass of
14.6 s at a load average near 4.

.. table:: Run times

   === ========================== ============== ==========
   No  Run                        Simulated (us) Time (s)
   === ========================== ============== ==========
   1   workload                   11             0.38
   2   slack                      6              0.21
   3   lanes                      6              0.21
   4   solver                     6              0.21
   5   protocol                   8              0.24
   6   status                     8              0.30
   7   regs                       24             0.32
   8   resets at 4.0 ns           102            3.22
   9   resets at 5.5 ns           74             1.63
   10  resets at 7.0 ns           98             1.98
   11  resets at 16 ns            80             1.43
   12  resets at 100 ns           349            3.94
   === ========================== ============== ==========

At 4.0 ns most of the resets run is the pass 2 loop of reset_main, which
takes all 16 cycles only there. At 100 ns most of it is the four sweeps.

7 Mutation survivors
====================

The mutation check of the ECO configuration draws its mutants from the
patched copy, and its whole run on e1 left the five mutants of the table
alive, the same five as in release 1.0. None lies in the new logic. The
table names each by the line of its change in the patched copy.

.. table:: Surviving mutants of the ECO configuration

   ======================== =============================================== ===========================================
   Line                     Change                                          Reason
   ======================== =============================================== ===========================================
   tge_accum.v:311          seg_done of lane 0 held at 1                    no port effect, testbench document 4.1
   tge_solver_cluster.v:370 recip_valid[4] held at 0 in fail_recip of the   not reachable, testbench document 4.2
                            cluster of lanes 0 and 1
   tge_regs.v:159           bit 2 of settle_count held at 0                 no port effect at any reg_clk period
   tge_interp.v:264         bit 0 of the phase_segment load value inverted  no port effect, testbench document 4.4
                            in lane 3
   tge_moment_sums.v:130    recode_step of lane 3 held at 1                 no port effect, testbench document 4.5
   ======================== =============================================== ===========================================

The settle count ends four ``clk`` edges after the main domain leaves reset,
while the third counted toggle change comes at least 2R after it, so the
settle term never decides (specification, section 15.3). In release 1.0 the
same mutant showed at ``+reg_period_ns=5.5``. It is kept as a survivor, since
a minimal ECO leaves the working settle count alone.

The new logic is held by the faults of the ECO configuration instead, each
of which must fail the bench: a toggle that never changes, toggle_seen held
at 0, a count that steps by two, a wait of one change and the register unit
of release 1.0. Two changes of the new logic pass every run, and no correct
bench can catch them. A wait of two changes is enough at every period
(specification, section 15.3). A count without its saturation wraps, so that
requests are taken in one reg_clk period of four, which adds up to three
reg_clk cycles to an access and stays inside the interface's 12-cycle rule.

8 Weaknesses
============

With ``+verilator+seed+5013`` the resets run at 7.0 ns stops at 1 ns on the
assertion of tge_seq.v, line 136, before any BENCH line. The assertion is
gated by a reset flop that itself starts at random, so it can fire before the
reset has acted. The RTL of release 1.0 stops in the same way with that seed,
and the RTL is frozen, so it is listed here and not changed. Seeds 1 to 200
of the regs run and the sign-off seeds are clean.

The later parts of a resets run start from the state that the part before it
left, not from a random state. The single runs reset_reg and reset_both
cover a random start, at 4.0 ns in the testbench of release 1.0.
