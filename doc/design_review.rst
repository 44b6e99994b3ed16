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
