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
        upstream                                     a rule     333-cycle allowance                          ``slack`` (interval 3,663 at most)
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
        its 333 cycles                                          cycles after its last beat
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

3 Release 2.0
=============

The gating plan of release 2.0 was read against the requirements, the
specification, the clock-tree and balance scripts, the register unit and the
clock figures of r09, with cases worked through it. G1 to G5 come from that
reading. G6 to G9 were found while the 2.0 line was built (*Enkianthus-TGE
timing and gain engine*, section 16, and the runs g1 to g4). The table gives
each failing case, its severity, the fix and the run that covers it.

.. table:: Review findings of release 2.0

   ==== ============================================ ========== ============================================ ==================================
   Id   Failing case                                 Severity   Fix                                          Covered by
   ==== ============================================ ========== ============================================ ==================================
   G1   r09 has 31.4 ps of skew at SS; an ICGx3      breaks a   The tree builder balances each gate's        ``make gated-layout-checks``
        adds 46.7 ps with the clock derate, so a     stated     branch against its leaf tree, counting the   (latency, skew, clock taps with
        gated solver register under a multi-tap      limit      gate's delay, so the gate hangs higher and   the delay buffers); the
        unit gate lands near 416 ps (78 ps of                   its registers arrive with their ungated      sign-off's clocks check
        skew); the balance step stops at gates, and             neighbours; the balance step walks through
        reg_clk has no balance step                             inferred gates; reg_clk registers are not
                                                                gated; the delay-buffer bound comes from
                                                                the trial trees g1 to g4
   G2   About 31% of the registers move; the mean    blocks a   The drop-in covers footprint and pins        the latency check on the 2.0
        clk arrival at SS (354.3 ps in r09) rises,   stated     only; the integration notes give each        layout; the integration notes;
        so a chip balanced on 1.1's views no longer  claim      clock's mean arrival at SS for 1.1 and 2.0,  the sign-off's clocks check on
        holds                                                   and the chip is re-timed from 2.0's views    the port registers
   G3   The estimate of 167 to 170 mW drops the      degrades   The derivation counts gates, trees behind    the derivation in the
        gates' own power: 168.5 to 171.5 mW, 0.5 to             gates and delay buffers group by group,      specification, section 16.4;
        3.5 mW of margin; a 629-bit holding copy                from e1's instance power and the gates'      the sign-off's power figure of
        needs about 25 gates, which the estimate                measured open fractions; the 172 mW goal     the 2.0 layout
        left out; the table sums to 13,430 bits                 stands
   G4   u_regs.pending_phase loads under             breaks     Every inferred gate's test enable is         the sign-off's rtl and equiv
        commit_write or reset; with test_mode 1,     sign-off   scan_en: synthesis ties it low, and the      checks with only scan_en held;
        scan_en 0 and no commit, the RTL holds it               floorplan stage connects it; the unit gates  ``make gated-equivalence`` with
        and a gate opened by test_mode loads it, so             keep test_mode; the project's own proofs     test_mode free; the scan shift
        the sign-off's rtl and equiv checks fail                hold only scan_en                            simulation through every chain
   G5   The tree and balance scripts treat every     breaks     The 2.0 line has stage files of its own      ``make check-released`` in CI;
        ICG as a unit gate, so the shared stages     CI         (flow/gated/), and CI fails when a file or   the release run's checksums of
        must change while r09 and e1 rebuild to                 command of the r09 or e1 build differs from  r09 and e1; CI keeps the
        their checksums; the planned CI leaves out              release 1.1's commit; CI keeps the           floorplan, scan and route checks
        the floorplan, scan and route checks                    floorplan, scan and route checks
   G6   The plan takes a gate to drive about 25      breaks a   Groups of at most 16 registers, each gate    ``make gated-layout-checks``
        clock pins within 50 ps; at SS an ICGx3      stated     placed at its registers' centroid and sized  (clock nets at both corners and
        beside 16 to 24 registers left 74 ps of      limit      from ICGx3 to ICGx5 before the tree is       modes); trial trees g1, g2, g4
        median clock transition (g1), and ICGx5                 built
        left 750 of 915 gates over the 40 ps aim
        (g2)
   G7   The core is sized from the netlist, and      breaks     The 2.0 floorplan takes release 1.0's core   the sign-off's frozen check
        the pin placer places pins by the            drop-in    and copies every pin's shape and status      against r09's final DEF;
        netlist's connections; the gated netlist                from release 1.0's committed abstract        ``make gated-floorplan-checks``
        would get a smaller die (57.8% against
        61.3% utilization) and other pin places
        (in_grant on M4 at y 89.052 against M6 at
        93.904)
   G8   The plan counts 11,072 bits that load        degrades   The derivation takes synthesis's groups:     the run record's gate table
        under an enable; synthesis gates 16,662,     the        1,118 gates over 16,662 registers;
        since a register whose reset acts            estimate   registers with a reset that acts
        regardless of its enable loads under                    regardless of the enable are gated on the
        enable or reset and is gated too                        enable or the reset (rule 2)
   G9   From an all-unknown start the workload       degrades   The gate activity runs, like the sign-off's  listed under the known
        fails on the release 1.1 netlist itself                 gate-level runs, from random start values;   weaknesses of release 2.0
        (reg_ack unknown at 64.2 ns): ECO 1's                   no RTL line changes in this job
        toggle counter compares before reg_clk's
        reset has set its toggle, and gates keep
        the unknown that the RTL reads as false
   ==== ============================================ ========== ============================================ ==================================

4 ECO 2
=======

The plan of ECO 2 (power-up in either reset order) was read against the
requirements, the interface and integration notes of release 2.0, the
register unit, the reset pipelines and the testbench. Power-up in each order
at reg_clk periods of 4.0 and 100 ns, each reset alone and both together in
mid-access, the four-state run, scan and the acknowledge rules were worked
through it. X1 to X5 come from that reading. X6 to X9 were found while the
ECO was built (*Enkianthus-TGE timing and gain engine*, sections 17.7 and
17.8, and layout g5). The table gives each failing case, its severity, the
fix and the run that covers it.

.. table:: Review findings of ECO 2

   ==== ============================================ ========== ============================================ ==================================
   Id   Failing case                                 Severity   Fix                                          Covered by
   ==== ============================================ ========== ============================================ ==================================
   X1   At 100 ns a start that powers reg_ack up at  breaks     The rules count from where each reset has    checked power-up (``+power_up``)
        1 keeps it high until the register side's    sign-off   acted: no access that a host did not request of the ECO 2 testbench in the regs
        reset acts at edge 5 (450 ns, 550 ns with a             from the clk edge at which the main reset    run (reg_rst_n first, 4.0 ns) and
        late first stage), and reg_ack can rise at              has taken effect, reg_ack low from the rise  the five resets runs (4.0 to 100
        the first edge; in the first four clk edges             of reg_rst_n; the interface gives the edges  ns, the order alternating, X7)
        the main side can execute an access from its            of each clock for which the outputs are
        own power-up state; rules judged from time              undefined (4, or 5 with a late stage)
        zero fail on about half the starts
   X2   With reg_req low the 114 flops without a     breaks     The four-state run requires known control    four-state power-up simulation on
        reset by design stay unknown, settle_count   sign-off   outputs, gate latches and flops that have a  g5's synthesized and final
        ends at 0 and toggle_count at 3 against                 reset; reset values are judged by the        netlists in each order at 4.0, 16
        their reset values 4 and 0, and the toggle              testbench's read-back                        and 100 ns (12 of 12 pass);
        keeps changing, so a check of every flop                                                             release 2.0's netlist as the bad
        against its reset value fails on a correct                                                           case
        netlist
   X3   At 100 ns the fault needs request_level at   degrades   One directed power-up case at 100 ns, rst_n  held-request case ``reset_held``
        1, three toggle changes in edges 1 to 4 (5              released first, sets request_level and       of the resets runs, which fails on
        of 16 pipeline states), held_write at 1 and             held_write to 1, held_addr to TARGET, the    release 2.0's RTL at every period
        a held address that the read-back sees (26              register reset synchronizer and pipeline     from 4.0 to 100 ns; faults
        of 256): under 1% of random starts, and none            released and the handshake synchronizers to  release_2_0_register_unit,
        at 4.0 ns; a mutant that removes the hold               0 at time zero; it must fail on release      hold_removed and
        would survive                                           2.0's register unit every time; built        port_sync_released of the ECO 2
                                                                through the ports instead (X6)               configuration
   X4   With request_sync 1 and the count at 3, a    degrades   No access starts after the fourth clk edge   register port reset runs of the
        fall of reg_rst_n clears the count at the               that follows the fall until reg_rst_n has    ECO 1 and ECO 2 testbenches
        third clk edge after it (the fourth with a              risen; an access started up to that edge     (``reset_reg``, ``reset_both``,
        late stage), and an access can still start              completes, so one in flight is executed once ``reset_held``); the derivation in
        at that edge, up to about 2.8 ns after the              or not at all                                the specification, section 17.5
        fall
   X5   Release 2.0's CI took 1,764 s of the         degrades   CI checks g5 in place of g4, keeps the       the CI time of release 2.1
        30-minute aim; the plan adds a second gated             four-state run at 100 ns in each order and   measured in the README
        synthesis, the ECO stage (about 3 minutes in            g5's proofs, and leaves the other periods
        ECO 1), another proof step and twelve                   and the bad cases to the release run
        four-state runs in place of two
   X6   The directed case of X3 sets request_level,  breaks     The held-request case reaches the same state ``reset_held`` in the resets runs
        held_write, held_addr and the synchronizers  sign-off   through the ports: a main reset with a write at 4.0, 5.5, 7.0, 16 and 100 ns;
        at time zero, which needs hierarchical                  of TARGET requested that the main domain     the three faults of the ECO 2
        references or bind; the sign-off's bench                can't take, reg_rst_n falling with the       configuration must fail the bench
        check admits no bench that reaches inside               request still up, rst_n rising 2 clk cycles  through it
        the design, so the case can't be written                later or at its minimum; it fails on release
                                                                2.0's RTL at every period from 4.0 to 100
                                                                ns, in 10 of 10 seeds, and passes on release
                                                                2.1
   X7   The sign-off takes at most twelve bench runs degrades   The checked power-up replaces the first      reg_rst_n first at 100 ns: the
        and the twelve of the ECO 1 testbench fill              power-up of the regs run (reg_rst_n first,   four-state power-up simulation
        them, so the planned power-up runs at 4.0               4.0 ns) and of the five resets runs (rst_n   alone, on g5's synthesized and
        and 100 ns in each order have no runs of                first at 4.0, 7.0 and 100 ns, reg_rst_n      final netlists
        their own                                               first at 5.5 and 16 ns); at 100 ns the
                                                                testbench releases rst_n first only
   X8   Release 2.1 reaches the 12-cycle acknowledge breaks     Every time bound of the testbench, the ECO 1 ``reset_reg_ack`` in the resets
        bound of the ECO 1 host exactly at 4.0 ns    sign-off   host's acknowledge bound included, is judged run at 4.0 ns (latest 12.00
        (12.00 cycles in every seed); the                       with a tolerance of 0.5 ps, half the 1 ps    cycles); a register port reset
        acknowledge time and the bound, each a sum              time precision                               pipeline one stage longer still
        of real delays, can differ by rounding, so a                                                         fails it, in 4 of 4 seeds
        check without tolerance can fail on a
        correct design
   X9   A first layout g5 put the new synchronizer   breaks     The ECO stage takes a port's new loads from  the sign-off's port_buffers item
        flop on the reg_rst_n port net and failed    sign-off   the output of its input buffer, so reg_rst_n on g5
        the sign-off's port_buffers item                        keeps its input buffer
   ==== ============================================ ========== ============================================ ==================================

The derivation (*Enkianthus-TGE timing and gain engine*, section 17.5) puts
the last access start at the fourth clk edge itself when the first stage of
u_sync_port_reset is late, so the rule of X4 counts from after that edge.
The derivation also confirms the cases that the reading found sound. The
hold outlasts the register side's clearing in either order (at most 6
reg_clk edges against the 8-cycle minimum), and the first acknowledge after
a register port reset comes within 12 reg_clk cycles at 4.0 ns with every
synchronizer late, with no margin, and within 11 at 100 ns (section 17.6).

Three further places were read for faults beyond X1 to X5, and none was
found. The new load on reg_rst_n is bounded, like every reset input, by one
clk period from the port to its first stage, and the timing of the ECO and
the sign-off's timing and electrical checks cover it. In test mode the new
synchronizer is an ordinary synchronized input of the main domain, like the
toggle's, and needs no bypass. Its two flops are scan flops in a clk chain
that passes through the register block, which the scan shift simulation
through every chain covers. In g5 that is chain 10, and the scan chain order
check holds every other chain to its order and length in g4.
