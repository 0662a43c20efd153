.. ----------------------------------------------------------------------------
.. design_review.rst  findings against the plan and their fixes
.. ----------------------------------------------------------------------------

==============================
Seamount-NSP plan review table
==============================

1. Scope
========

The architecture plan was reviewed before design work against the requirements,
by working concrete cases through it. A second set of cases was worked later
against the plan and the requirements, also by reading. Each finding below was
checked against the plan, and the plan, the specification or the design was
changed as stated. The last column names the bench run, model test or flow run
that covers the finding. Bench runs are named by their ``+test=`` plusarg in the
testbench, and model tests by their pytest name under ``model/tests``.

2. Findings of the first review
===============================

The table below lists the findings in the order of the review, serious ones
first.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Map-back read words 0 to 7 of the unmapped-weight store, which the
       weights phase never wrote, so the previous subband's data (or unknown
       data after reset) entered the weights.
     - serious
     - The weights phase writes words 0 to 7 as zero.
     - bench ``edge_cases`` (case ``r1_backtoback``) and ``workload``; model
       test of back-to-back subbands
   * - R2
     - Writing reflector k element-wise into every word destroyed reflectors
       0 to k-1, since the memory has no write mask.
     - serious
     - Whole words only; reflector k occupies words 8k to 8k+7.
     - model null-space leakage tests; bench ``workload``
   * - R3
     - The weights' block exponent never left the block, so weaker channels
       gave weaker or saturated weights.
     - serious
     - The weights are normalized inside the block to a fixed Frobenius norm.
     - bench ``edge_cases`` (case ``r3_scale``); model output-norm test
   * - R4
     - Cycles did not fall with more lanes, because passes were bound by the
       single memory port.
     - serious
     - Fused update and dot passes; products spread over the lanes.
       The RTL is built at four lanes.
     - model cycle table for 3 to 6 lanes; bench ``workload`` figure
       ``subband_cycles``
   * - R5
     - Inferred clock gates dropped synchronous resets, so a register kept its
       value through reset.
     - serious
     - Clock gates are instantiated through ``nsp_clock_gate`` with the reset
       in each enable.
     - bench ``reset_reg`` and ``reset_core``; four-state reset simulation
   * - R6
     - Clock gates were closed during scan shift when a 0 was shifted into an
       enable register.
     - serious
     - Every gate's test enable is ``scan_en``.
     - scan shift simulation through every chain
   * - R7
     - The command crossing gave phantom or lost commands under a reset of one
       domain, and a mid-subband write split the regularization.
     - serious
     - Request and acknowledge levels cleared by either reset; configuration
       copied into shadow registers at the accepted last beat.
     - bench ``reset_command``, ``first_access`` and ``registers``
   * - R8
     - A port accepted a transfer after its reset had been asserted.
     - serious
     - Handshake outputs are gated by the synchronized reset after their
       registers. The synchronizer asserts and releases synchronously (see
       finding S3).
     - bench ``reset_edge``
   * - R9
     - Zero or full-scale data gave no defined result (rsqrt of zero, a zero
       column norm, growth of a unitary update).
     - serious
     - Column-norm pass sets the exponents; rsqrt and reciprocal of zero are
       zero; sign of zero is +1; zero norm gives an identity reflector; a
       pivot at or below its threshold (2^-8 of its diagonal entry, at
       least 2 units of M16, raised with LAMBDA to the pivot of a copy)
       gives zero weights for that user.
     - bench ``edge_cases`` (cases ``r9_*`` and ``r12_*``); model edge-case
       and weak-pivot tests
   * - R10
     - The lane pipeline cut did not meet the stage rule.
     - serious
     - Stage 1 ends inside the multipliers in carry-save form; stage 2 holds
       the last compression, post-add and accumulate.
     - stage report after placement
   * - R11
     - The coupling buffer held the transpose instead of the conjugate
       transpose, so the null space was wrong for complex coupling.
     - serious
     - The input writer stores the coupling conjugated, with -32768
       saturating to +32767.
     - bench ``edge_cases`` (case ``r11_complex_coupling``); model leakage test
   * - R12
     - The cycle table undercounted QR, the Gram phase and the turnarounds.
     - minor
     - Exact counts come from the model.
     - model cycle table
   * - R13
     - The south-edge macros had their read pins against the die edge.
     - minor
     - Orientations MX and R180 on the south edge.
     - floorplan check script
   * - R14
     - The example outline was too small for the real cells.
     - minor
     - The outline is derived from the first synthesis.
     - floorplan run record
   * - R15
     - The output streamer read the weight store while the last pass wrote it.
     - minor
     - The last map-back pass streams its results directly.
     - bench ``workload``
   * - R16
     - The frozen output latency depends on the lane count.
     - minor
     - The specification freezes it with the lane count.
     - bench latency check on every subband

3. Findings of the second review
================================

The cases below were also found by reading the plan. Each was turned into a
directed test or a constraint and run on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A clock-domain reset in mid-subband, with the source still running,
       left every later subband split at the wrong beat, because the input
       writer only counted beats and the plan defined no framing rules.
     - serious
     - An early ``s_axis_tlast`` discards the partial subband and restarts the
       count. A 256th beat without ``s_axis_tlast`` discards the subband and
       every beat through the next ``s_axis_tlast``. After reset the count
       restarts, so a running source realigns at its next ``s_axis_tlast``.
     - bench ``reset_core`` and ``framing``
   * - S2
     - Skew between the ``clk`` and ``reg_clk`` ports was neither limited nor
       included in timing, so a hold or setup miss between the domains could
       pass block sign-off.
     - serious
     - The integration notes limit the arrival difference of the two clock
       ports to 40 ps either way, and the constraints add 40 ps to setup and
       hold uncertainty between the two clocks.
     - constraints of both modes; sign-off timing
   * - S3
     - An asynchronously asserted reset gated ``s_axis_tready`` inside the
       upstream block's setup window and cleared the running domain's request
       register through an untimed path.
     - serious
     - Each reset is asserted and released through the same two-stage
       synchronizer, whose output drives the registers and the port gating.
       The synchronizer delay is part of each reset's minimum length.
     - bench ``reset_edge`` and ``reset_command``; sign-off crossings and timing

4. Findings on release 1.1
==========================

The cases below were found on the signed-off releases 1.0.1 and 1.1, from
their reports and run records, and are closed in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Each SRAM's clock pin was on the free-running ``clk``. The SRAM view
       charges every clock edge whether or not ``ce_in`` is high, so about
       17.6 mW of the 74.6 mW workload power went into SRAM clock edges of
       cycles without an access.
     - serious
     - Each memory wrapper clocks its macro through a clock gate of its own,
       enabled by the registered request, with ``scan_en`` as test enable.
       The wrapper's contract (specification, section 4) is unchanged.
     - memory clock bench (``make unit-test``, bad input in ``make
       mutant-tests``); sign-off bench, gate-level simulation, equivalence
       and power
   * - P2
     - Release 1.1's build moved from one commit to another while it ran.
     - moderate
     - Each release build runs in a clone of its own at one named commit.
     - release 1.2 run records
   * - P3
     - The base outline was not rebuilt after the closing ECO gained its
       SRAM-move and ``sinks`` steps.
     - moderate
     - Release 1.2 builds both outlines from empty folders, and the base
       build's ECO log shows what the two steps did.
     - release 1.2 base run record
   * - P4
     - Code was repeated in signed-off scripts: the pin placement of both
       floorplans, and the clock-input move of the ECO's SRAM and port steps.
     - minor
     - One procedure each (``flow/floorplan_common.tcl``,
       ``move_clock_input`` in ``flow/eco.tcl``); both floorplans were
       reproduced pin for pin.
     - floorplan reproduction on both releases' synthesis; ``make
       check-floorplan``
   * - P5
     - The leaf relocation's second pass had never acted in a flow run.
     - minor
     - A constructed block showed that it acts only on a leaf that has just
       received flip-flops, and then moves the leaf back across the SRAM
       from them. It was taken out.
     - ``make relocate-selftest`` and ``relocate-selftest-bad``

5. Findings on the pivot thresholds
===================================

The cases below were found on the pivot thresholds of release 1.2 and its
successor, with inputs of users along the weak direction of chained users and
weak users correlated with another. The fix is the span unit of the
specification, sections 6.4 and 7.4, an addition to the units of the
architecture.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Finding
     - Severity
     - Fix
     - Covered by
   * - S1
     - The thresholds were formed from the diagonal of M16 and lambda_g. The
       pivot of M16 + lambda_g I of a user in the span of the earlier users
       is lambda_g g_j, which no such threshold tells from the pivot of an
       independent user: whole subbands gave zero or saturated weights, and
       a weak correlated user fell after a weaker earlier user.
     - serious
     - A span unit (one lane, a 36-entry scratch, its own scalar bus) forms
       the Cholesky factor of M16 without lambda and its inverse in phase G,
       while the Gram passes run, and sets each threshold from the span pivot.
       The turnaround, the latency and every earlier vector are unchanged.
     - ``edge_cases`` (``r12_chained_users``, ``r12_weak_correlated_users``);
       ``test_chained_users.py``
   * - S2
     - The rounding of M16 to integers leaves a user in the span of
       correlated users a span pivot of tens of units (150 at most in the
       chained sweep), far above the angle floor.
     - serious
     - The allowance 1 + 2 q_j from the user's coefficients on the earlier
       users, formed from row j of the inverse factor.
     - ``test_chained_sweep``; ``model/dependent_sweep.py``
   * - S3
     - With a zero cap a user whose span pivot rounded to zero or below still
       fell, at eigenvalue ratios down to 2.9.
     - moderate
     - A zero cap keeps every user that is present.
     - ``model/dependent_sweep.py``; ``test_dependent_combinations.py``
   * - S4
     - The span commands run beside the Cholesky of phase C, whose registers
       fill F4 to F15.
     - moderate
     - Four float registers F16 to F19, and span commands only in cycles
       that no other command takes, which the schedule generator checks.
     - ``test_schedule.py``; scalar unit bench (``make unit-test``)
   * - S5
     - The span unit adds about 18,000 cells, 99,013 synthesized against the
       ceiling of 100,000, at the outlines fixed at RTL freeze.
     - moderate
     - The outlines are kept, and both are laid out again.
     - sign-off runs of both outlines
   * - S6
     - The block exponents sC and g are set in phases N and G before the span
       decisions and count a user that falls. A fallen user 3 dB or more
       above the other users costs them accuracy: -24.3 dB for the other
       users of S1 of ``r12_strong_dependent_users`` against -46.5 dB with
       that user's channel at zero, and 587 of the 2,880 combinations of the
       sweep beyond the limit of their seven users.
     - serious
     - Open. Setting either exponent again after the span decisions would
       need the projection or the Gram passes again, or wider pbuf and Gram
       scratch entries, within the latency and the cell ceiling; neither is
       in this release.
     - ``edge_cases`` (``r12_strong_dependent_users``, bit-equal to the
       model); ``test_strong_dependent_users.py`` (strict expected failures)
