.. ------------------------------------------------------------------------------
.. design_review.rst   Faults found in the plan and their fixes
.. ------------------------------------------------------------------------------

=============================
Enkianthus-TGE design review
=============================

1 Findings
==========

The plan was read against the requirements, and concrete cases were worked
through it step by step: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans and the
design's own hazards. Only faults that a case could show are listed. A second
reading of the plan added the cases S1 to S4. The table gives each failing
case, its severity, the fix now in the specification and the test or run that
covers it.

.. table:: Review findings

   ==== ============================================ ========== ============================================ ==================================
   Id   Failing case                                 Severity   Fix                                          Covered by
   ==== ============================================ ========== ============================================ ==================================
   R1   Four segments end together; the solver       blocking   Each lane loads a holding copy of its 17     bench run ``lanes``: four channels,
        reads the fourth 96 cycles late, after the              sums in the completion cycle; the solver     all 16 fits checked through FIT
        next segment was added to the same sums                 reads the copy                               registers
   R2   A 10 x 10 multiplier needs about 709 ps in   blocking   Every multiplier has two stages, the         placed timing at SS, worst
        one stage against 595 ps                                reduction tree registered in carry-save      multiplier path in the run record
                                                                form
   R3   Macros have only a typical view and lack     sign-off   Set-up script derates the macros 1.10 x      sdc check of the early sign-off
        the 10% derate                                          1.07 late and 0.90 early at SS, 1.10 and     run in CI
                                                                0.90 at FF
   R4   Schedule overfills 448 cycles by eight;      breaks     Fixed phase counts S 16, D 60, T 148,        bench run ``workload`` (latency
        LANES 5 overruns the turnaround              latency    O 16, padded; four lanes only                3,328 on every block); sequencer
                                                                                                             assertion on the turnaround
   R5   A one-domain reset puts the toggle           breaks     Replaced by S2's level handshake             bench runs ``reset_main``,
        handshake out of step                        a rule                                                  ``reset_reg``, ``reset_both``
   R6   Gated units get no clock edge in reset       breaks     Each domain's synchronized reset is ORed     ``make check-reset-x`` on the
                                                     a rule     into every clock-gate enable                 final netlist; bench run
                                                                                                             ``reset_main``
   R7   Rate holds only at LANES 4 and a prompt      breaks     LANES is 4; the interface states the         bench runs ``workload`` and
        upstream                                     a rule     335-cycle allowance                          ``slack`` (interval 3,663 at most)
   R8   A grant after a main reset admits the tail   degrades   A block opens only on an in_start beat       bench run ``protocol``
        of the aborted block                                    while granted; other beats dropped and
                                                                counted
   R9   Bank channel too narrow for the bank         degrades   West bank column flush with the core edge,   ``make check-regions`` (bank
        registers and hold buffers                              channel of about 16.5 um                     channel density), r03
   R10  Lane bands start at 73%, solver column at    degrades   Lane and solver boundary moved east,         ``make check-regions`` (lane
        35%                                                     register block at the north end of the       band and solver column
                                                                solver column                                densities), r03
   R11  Multi-word status reads and configuration    degrades   Status snapshot on the STATUS read;          bench run ``status``
        tear at block boundaries                                configuration applies only after COMMIT
   S1   The grant rule grants block n + 2 while      breaks     One open grant: in_grant is a level that     bench run ``slack``
        n + 1 still loads, when the upstream used    latency    falls when a block opens and rises 2,369
        its 335 cycles                                          cycles after its last beat
   S2   Copying toggles during a reset loses a       breaks     Level request and level acknowledge, both    bench runs ``reset_main``,
        pending write or forms a rotating loop at    a rule     reset to 0; a new request only while the     ``reset_reg``, ``reset_both``
        power-up                                                acknowledge is low
   S3   A committed configuration mixes with the     degrades   COMMIT copies the staged set into a          bench run ``status``
        next staged write before it applies                     pending set in one cycle; a block opening
                                                                loads the active set from it
   S4   A one-cycle grant pulse is lost or           breaks     in_grant is a level, low in reset, high      bench run ``protocol``
        duplicated when only one side is reset       a rule     until the opening beat is accepted
   ==== ============================================ ========== ============================================ ==================================

2 ECO 1
=======

The plan of ECO 1 (register port wait after a main reset) was read against the
requirements, the interface of release 1.0, the register unit and the
testbench document, with cases worked through it at reg_clk periods from 4.0
to 100 ns. E1 to E5 come from that reading. E6 and E7 were found while the
derivation of the count was written (*Enkianthus-TGE timing and gain engine*,
section 15.3). The table gives each failing case, its severity, the fix and
the run that covers it.

.. table:: Review findings of ECO 1

   ==== ============================================ ========== ============================================ ==================================
   Id   Failing case                                 Severity   Fix                                          Covered by
   ==== ============================================ ========== ============================================ ==================================
   E1   The settle count ends at clk edge 24 and     blocks a   The settle count stays; its mutant is        mutants of the ECO configuration;
        three toggle changes at least 4.0 ns apart   target     listed as unobservable, and the new logic's  survivors in the ECO testbench
        end no earlier than about edge 33, so the               mutants are caught by faults of the ECO      document
        settle term's mutant changes nothing                    configuration
   E2   The scan plan counts three new flops where   breaks     All six are scan flops, inserted between     make eco1-netlist-checks (scan
        there are six, and flops added at a chain's  full scan  neighbouring register-block flops of chain   shift through every chain);
        end 140 um south bring two long scan nets               15 (toggle) and of a clk chain (the others)  electrical check
   E3   The nearest leaf in the north band can be a  blocks     Each new flop takes the leaf net of          the ECO bench on the ECO netlist
        solver gate copy, which stays closed after              request_level (reg_clk) or                   (gatesim); equivalence, both
        a main reset, so the count stops                        acknowledge_level (clk)                      steps
   E4   "reg_ack is not raised while the main        breaks     The interface states the window, and the     ECO bench runs ``resets`` at 4.0,
        domain is in reset" is false at every        a rule     ECO bench's long reset outlasts it at every  5.5, 7.0, 16 and 100 ns
        period (rise at t0 + 7.5 ns at 4.0 ns, 203              period
        ns window at 100 ns), and the bench's
        exemption hides it at 100 ns
   E5   A reset start at every 0.701 ns step is 160  degrades   Watchdogs scale with the reg_clk period;     run times of the ECO bench in
        starts at 16 ns and 1,000 at 100 ns, past               above 7.0 ns the sweep steps finely only     its document
        the fixed watchdog                                      around the capturing reg_clk edge
   E6   The window of 2 reg_clk plus 5 clk periods   degrades   The interface gives 2 reg_clk plus 6 clk     ECO bench runs ``resets`` with the
        leaves out the reset synchronizer's one-                periods                                      synchronizer option on
        cycle uncertainty
   E7   The plan says that a count of two fails      degrades   The specification derives two as the least   fault count_one of the ECO
        with synchronizer uncertainty; the stale                count and three as one reg_clk period of     configuration
        acknowledge is sampled at least 15 clk                  margin; the margin is shown by a count of
        periods before the count starts, so two                 one failing with the option on
        changes are enough at every period
   ==== ============================================ ========== ============================================ ==================================
