.. ----------------------------------------------------------------------------
.. verification.rst  bench runs, mutants, coverage and own simulations
.. ----------------------------------------------------------------------------

===============================
Seamount-NSP verification notes
===============================

1. Testbench
============

The self-checking testbench ``tb/nsp_tb.sv`` was written from the interface
datasheet and the specification. It drives both clocks with coincident rising
edges, models the reset synchronizers, the framing rules and the AXI4-Lite
timing cycle by cycle, and compares every output beat with the model's vectors
in ``tests/cases``. Each subband's first weight beat is checked at exactly
L = 8,562 cycles after its last input beat. The runs below are those of
``design.json``.

===============  ============================================================
run              content
===============  ============================================================
workload         24 subbands back to back; prints ``FIGURE subband_cycles``
reset_core       ``rst_n`` alone at minimum length in mid-traffic
reset_reg        ``reg_rst_n`` alone during register accesses
reset_both       both resets together from a random start (seed 7)
reset_command    each reset in each cycle of a CLEAR transfer
first_access     a register access and a beat in the first cycle after reset
reset_edge       each reset asserted at a random point of a cycle (seed 3)
registers        every register, strobes, AW/W orders, collisions, SLVERR
framing          early and missing ``s_axis_tlast``, stalls, saturation
edge_cases       R1, R3, R9, R11, weak-pivot and span cases, saturation, LAMBDA limits
===============  ============================================================

2. Mutants
==========

The last mutant run (``signoff --only mutants`` in CI at commit
``c56e95f``, RTL of the span unit, with ``r12_strong_dependent_users`` in
``edge_cases``) caught 28 of 30 mutants drawn over all modules and 17 of
20 in control logic, with one more proved equivalent and replaced (93.3% and
85.0%). Five survivors remain, because the testbench, which drives the top,
does not reach what they change. Mutants 18, 90 and 100 are the changes that
earlier draws numbered 17, 90 and 101, and each of those was traced in
simulation with the mutant switched by a plusarg against an unchanged copy,
over the ``edge_cases`` and ``framing`` runs, with every element-bus load,
lane operand, scalar command, the scalar bus and ``m_axis`` identical. The
other two change the span unit, which reaches the output only through the
decisions of the specification, section 7.4, and a small error in its sums
changes no decision of the bench's inputs. They were not traced. Mutant
109, a survivor of the run at ``977fffa``, is caught in ``edge_cases`` since
the strong dependent users joined it, and its unit test stays. Each
survivor is settled at the unit that it changes, by a proof of equivalence
or by a unit test that kills it, as listed below.

======  =============  ===========================================  ==============================
mutant  unit           change                                    result
======  =============  ===========================================  ==============================
18      nsp_sequencer  ``token_late[31]`` stuck at 1 in one      proved equivalent
                       ``KIND_FUSED`` compare of the op decode
24      nsp_span       bit 4 of operand A of the b d product of  killed by ``span_tb``
                       the span unit's lane stuck at 1
90      nsp_input      ``dropping`` stuck at 0 in ``beat_kept``  killed by ``input_tb``
100     nsp_scalar     ``command_valid`` stuck at 1 in           killed by the idle command
                       ``issue_sub``                             test of ``scalar_tb``
107     nsp_span       write of scratch entry (0, 0) stuck at 0  killed by ``span_tb``
109     nsp_span       clock gate of scratch entry (7, 6)        killed by ``span_tb``; caught
                       always open                               by the bench since ``c56e95f``
======  =============  ===========================================  ==============================

The make targets below run these checks (``scripts/formal.mk``). The mutated
copies are built at run time under ``build/formal``, by
``tests/formal/mutate.py`` for the six mutants above and by ``patch`` for
mutant 29, and the RTL is not changed. The span unit's bench
(``tests/unit/span_tb.sv``) replays the schedule's 260 span ops on the unit
for 52 subbands of the test vectors (the workload and the cases of
``r9_zero_user`` and ``r12``) and compares the pivot and square sums that the
scalar unit reads and the scratch after the last column with the model. It
fails on a changed expected value. The run times are wall-clock times on the
build machine.

======================  ===================================================  ========
target                  content and expected outcome                         run time
======================  ===================================================  ========
``mutant-proofs``       proof of mutant 18, must end in PASS                 19 s
``mutant-proofs-fail``  the same check on mutant 29, must end in FAIL        24 s
``mutant-tests``        input, scalar and span benches, must pass on the     68 s
                        design and fail on mutants 90, 100, 24, 107 and
                        109; memory clock bench, must pass on the design
                        and fail on ``sram_gate_open.patch`` (section 2.4)
``unit-test``           scalar, lane, input, memory clock and span benches   23 s
                        on the design
======================  ===================================================  ========

The unit benches do not count in the sign-off mutant check, which runs the
top-level testbench only, so the sign-off run still lists mutants 18, 24,
90, 100 and 107 as survivors.

2.1 Mutant 18
-------------

Yosys keeps one compare of ``token_late.kind`` with ``KIND_FUSED`` for each
group of op fields that the case item of ``KIND_FUSED`` and ``KIND_LAST``
(``rtl/nsp_sequencer.sv``, line 1781) assigns. The drawn compare selects
``op.enable`` and ``op.slot`` (op bits 64 to 60). With ``token_late[31]`` at 1
it also matches ``KIND_VDOT``, and the mux tree that ``pmuxtree`` builds then
gives a VDOT token the fused-pass value of these two fields. For positions 0
and 1 of a data row, which are the only ones that VDOT uses, that value equals
its own. For any other VDOT token it does not. At position 2, for example, the
mutant decodes ``op.enable`` as 0000 instead of 1111.

The mutant is a change of one cell pin, so the check runs on netlists.
``tests/formal/unit_netlist.ys`` reads ``nsp_sequencer`` with the passes of
the sign-off mutant run, ``mutate.py`` ties pin A bit 0 of that one compare to
1, and both netlists pass through ``pmuxtree``, as in the sign-off run. A
Yosys miter of the original and the mutant compares every output in every
cycle after the first reset (``tests/formal/sequencer.sby`` and
``sequencer_check.sv``). The assumptions are listed below.

==================================  =================================================
assumption                          source
==================================  =================================================
``rst`` is 1 in the first cycle     interface datasheet, sections 6.1 and 8.2 (reset
                                    before use) and 8.3 (``rst`` is the
                                    synchronizer's output)
``rst`` and ``start`` are free      specification, sections 10 (a core reset may
afterwards                          come in any cycle) and 11.1 (``start`` counts
                                    only with ``start_ready``)
==================================  =================================================

Both copies start from zeros. This restricts nothing after the first cycle,
because every flip-flop of the sequencer has a synchronous reset on ``rst``.

SymbiYosys runs ABC with signal correspondence and then PDR
(``abc scorr; pdr``). Signal correspondence merges the registers that the two
copies share, from 1,422 latches to 179, and leaves PDR the op decode and the
schedule state that feeds it. PDR converged to an inductive invariant, so the
result holds at every depth::

   engine_0: Proved output 0 in frame 2 (converged).
   engine_0: Property proved.  Time =     1.40 sec
   summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:19 (19)
   DONE (PASS, rc=0)

PDR alone on the same miter, without signal correspondence, was stopped
undecided by a 30-minute time-out at frame 173, because it has to exclude
each state in which the two copies differ before any output does.

The same check on mutant 29 (``tests/cases/formal/sequencer_pass_now.patch``,
the start term of ``pass_now`` inverted), which the testbench catches, ends in
FAIL with a counterexample of six cycles::

   engine_0: Output 0 of miter "model/design_aiger" was asserted in frame 5.
   DONE (FAIL, rc=2)

2.2 Mutant 90
-------------

The mutant keeps counting the beats that the input writer discards after a
missing ``s_axis_tlast`` and requests the words that they complete, in the
buffer pair that the writer owns. The interface datasheet states that these
beats are discarded (section 3.3), and no input assumption keeps a stream from
missing its ``s_axis_tlast``, so the mutant is not equivalent at the ports of
``nsp_input``.

The testbench ``tests/unit/input_tb.sv`` (``tests/unit/run_input.sh``)
compares every write request, address and word, ``frame_error``, ``start``,
``start_pair`` and ``s_axis_tready`` in every cycle with a framing model. Its
stimulus holds complete subbands, an early and two missing ``s_axis_tlast``,
random stalls and a busy engine. On the design it passes with 2,230 beats,
943 words written, 341 beats discarded, 5 subbands and 3 frame errors. On the
mutant it reports 146 errors, of which the first is shown below::

   ERROR 24270: write request while discarding: write_enable 0010, expected none

At the top the change is not visible. The pair reaches the engine only after
256 kept beats from count 0 have rewritten all 128 words, and the frame-error
count and ``s_axis_tready`` do not depend on the mutated signal. This rests on
simulation traces and was not proved.

2.3 Mutant 100
--------------

With the mutant a SUB opcode on the command port issues whether
``command_valid`` is 1 or not. The specification puts no constraint on the
command fields while ``command_valid`` is 0, so the mutant is not equivalent
at the ports of ``nsp_scalar``. A test at the end of
``tests/unit/scalar_tb.sv`` loads 1.0 into register 7, holds a SUB of 12 - 2
into register 7 on the port with ``command_valid`` low for eight cycles, and
then puts register 7 on the scalar bus. On the mutant register 7 holds 10 and
the bus differs::

   idle command changed register 7: 20a8000, bus 3f55000, expected 1fe0000, bus 3f24000

At the top the sequencer shows the SUB opcode with ``command_valid`` low only
in the cycle before each of its two SUB commands, with the same destination
and operands, so the spurious result is overwritten one cycle later by the
real one. This also rests on simulation traces and was not proved.

2.4 Memory clock gating
-----------------------

From release 1.2 each memory wrapper clocks its macro through a clock gate of
its own (``u_ram_gate``), so the macro sees a rising edge only for an access.
The top-level testbench cannot see a gate that stays open, because the macro
model returns the same data either way. The testbench
``tests/unit/sram_clock_tb.sv`` (``tests/unit/run_sram_clock.sh``) therefore
runs the whole block and binds a check into each of the seven wrappers. A
request in cycle t is an access at the edge that starts cycle t+2
(specification, section 4), and in every cycle the check compares the accesses
implied by the wrapper's ``request`` with the rising edges at the macro's
clock pin (``u_ram.clk``). It fails on an edge without an access, an access
without an edge, two edges in one cycle, an edge while ``clk`` is low and an
edge while ``ce_in`` is low, and names the memory and the cycle. Its own
driver streams all 24 subbands of the ``workload`` case back to back, writes
LAMBDA for each, and compares every weight beat with the committed vectors.
``scan_en`` and ``test_mode`` stay at 0, so the test enable of the gates is
not exercised.

The counts of the default run, 24 subbands in 208,871 cycles, are given
below. Every memory had exactly as many edges as accesses.

=========  ========  ========  ================
memory     accesses  edges     share of cycles
=========  ========  ========  ================
u_cbuf0    22,884    22,884    10.96%
u_cbuf1    22,884    22,884    10.96%
u_hbuf0    3,072     3,072     1.47%
u_hbuf1    3,072     3,072     1.47%
u_vbuf     68,304    68,304    32.70%
u_pbuf     33,792    33,792    16.18%
u_ubuf     24,576    24,576    11.77%
=========  ========  ========  ================

With ``--bench`` the script binds the same check into the top-level testbench
and runs its ``workload`` run instead. That run took 208,892 cycles and gave
the same counts. Its build takes about three minutes, so it is in no make
target.

The bad input ``tests/cases/formal/sram_gate_open.patch`` ties the enable of
``u_ram_gate`` to 1. ``make mutant-tests`` applies it to a copy of
``rtl/nsp_sram.sv``, and the bench failed on it as required, with an edge in
every one of the 208,871 cycles at every memory::

   ERROR cycle 1: u_cbuf0: macro clock edge without an access

The release 1.1 wrapper, whose macro runs on the free-running clock, fails in
the same way.

3. Coverage
===========

With the runs above, ``signoff --only coverage`` gave 99.3% of lines and 98.9%
of branches. What is left is code that no input reaches (unused select codes,
convert exponents outside the schedule's range, the hbuf write address) and
the ``test_mode`` branch of the reset synchronizer, which only scan reaches.

4. Own simulations
==================

``scripts/reset_xsim.py`` runs the RTL in Icarus from an all-unknown state and
checks that no control output is unknown after both resets at their minimum
lengths, for nine relative offsets of the two resets. ``scripts/scan_shift_sim.py``
writes the placed netlist, traces the 16 chains from ``scan_in`` to
``scan_out`` and shifts five patterns through all of them in shift mode with
the platform's cell models. Those models carry no delays, so each cell of the
clock tree is one zero-time event. The simulated copy puts each flip-flop's
output net behind 1 ps, so that every flip-flop samples its scan input before
an output of the same edge changes, whatever the number of tree cells ahead
of its clock pin. The simulation thus judges the chains' order, lengths,
inversions and clock gates; hold in shift is judged by sign-off's shift mode
at SS, TT and FF, not by this simulation. On the run 002 placement the chains
held 761 to 762 flip-flops (clk, chains 0 to 14) and 159 (reg_clk, chain 15),
and every pattern came out intact with all 125 clock-gate enables at 0. Both
scripts fail on their bad inputs (``make -f scripts/checks.mk
check-scripts-fail``). The same target also shifts a good input that must
pass: the placed netlist with 16 buffers ahead of the clock pin of one chain
flip-flop (``tests/cases/scan_break_chain.py deep``), which the simulation
without the output delay failed as one shift short. The shift simulation
takes about 13 minutes and is not part of CI.

5. Leaf relocation
==================

On the derivative outline ``flow/cts_relocate.tcl`` moves a leaf clock buffer
to its sinks' centre when an SRAM stands between them (FLW-1201 to FLW-1203),
and then hands each flip-flop that stands across an SRAM from its leaf to a
leaf of the same level on its own side (FLW-1204 to FLW-1206). Up to release
1.1 the script ended with a second pass of the move after the hand-off. That
pass never moved a leaf in a flow run (the tree-stage logs of runs 030 and
033 show no move in either pass), so a small block was built in which it
acts.

The block (``tests/cases/flow/relocate_leaves.v``) holds one
``fakeram7_64x256`` (``u_ram``, 80.0 to 113.25 um by 20.0 to 66.8 um), two
leaves of one clock and nine flip-flops. In the placement
``relocate_across.tcl`` the flip-flops ``east_reg_0`` and ``east_reg_1``
stand east of ``u_ram`` on the west leaf, and the east leaf
``clkbuf_1_1__f_clk`` stands east of it, with its own three flip-flops to the
north-west. The first pass moves nothing, and the hand-off gives both
flip-flops to ``clkbuf_1_1__f_clk``. Their arrival moves the leaf's sinks'
centre west of ``u_ram``, and the second pass moved the leaf there, across
``u_ram`` from the two flip-flops that it had just received. A leaf that only
hands flip-flops away has already been judged by the first pass, so with one
SRAM between them the second pass can act only on a leaf that has received
flip-flops, and there it undoes the hand-off. Several SRAMs around one leaf
were not examined. The table below gives the leaf's cell centre, while
``east_reg_0`` and ``east_reg_1`` stay at 118.53 um, east of ``u_ram``.

=========================  =============  ====  =======================================
step                       centre (um)    side  sinks of ``clkbuf_1_1__f_clk``
=========================  =============  ====  =======================================
placed                     116.18, 62.23  east  ``north_reg_0`` to ``north_reg_2``
after the hand-off         116.18, 62.23  east  the same, ``east_reg_0``, ``east_reg_1``
after the old second pass  59.75, 63.85   west  the same
=========================  =============  ====  =======================================

The second pass was therefore taken out for release 1.2, and no leaf moves
after the hand-off. ``make relocate-selftest`` runs the script in OpenROAD on
this placement. It passes only when the first pass reports no move, both
flip-flops are on the leaf's net at FLW-1206, the leaf ends within 0.01 um of
where it was placed, and every flip-flop named in an FLW-1205 line ends on the
same side of ``u_ram`` as its receiving leaf. A missing platform, a missing
FLW-1203 or FLW-1206 line or a script error fails the test, and the script as
it stood in release 1.1 fails it. ``make relocate-selftest-bad`` runs the bad
inputs below, each of which must fail with the message given. Both targets
run in CI and take under a second each.

===============================  ============================================  ==========================================
input                            change                                        failure
===============================  ============================================  ==========================================
``relocate_second_pass.patch``   second pass put back, in a copy of the flow   ``moved across u_ram from east_reg_0``
``relocate_same_side.tcl``       both flip-flops beside their own leaf         ``east_reg_0 was not handed``
===============================  ============================================  ==========================================

6. Model tests
==============

The model tests under ``model/tests`` run with ``make model-test``.
``test_dependent_weak_users.py`` checks users that repeat the channel of a
scaled lower user and independent users far below the others, against the
limits of the specification, section 12. Every test prints its figure as a
``FIGURE`` line. The groups of the file are listed below.

=====================================  =========================================  ========================================
tests                                  inputs                                     checks
=====================================  =========================================  ========================================
``test_case_list_holds_the_copies``    the five subbands of                       G, H and LAMBDA rebuilt from the
                                       ``r12_dependent_weak_users``               workload equal the case list
copied weak users (5 tests)            D1 at two LAMBDA, D2, D3 and E             only the copy has zero weights, norm
                                                                                  error, saturation, leakage, RZF error
                                                                                  of the other users
``test_weak_copy_equals_absent_user``  E with user 5 at zero instead of copied    output beats equal bit for bit
``test_weak_user_*`` (4 tests)         user 4 of workload subbands 0 to 3 at 10,  output not all zero, saturation,
                                       20 and 30 dB down, LAMBDA 0 and 1e-3 to    leakage, user 4 keeps weights
                                       10 times the mean eigenvalue of M (72)
``test_sweep_*`` (4 tests)             user 1 of workload subbands 0 to 7 scaled  user 3 has zero weights, norm error,
                                       by 1, 0.5, 0.35 and 0.25 and copied into   saturation, leakage
                                       user 3, LAMBDA 6e-4 to 5e-3 of the mean
                                       eigenvalue (160)
=====================================  =========================================  ========================================

Run alone (``python3 -m pytest model/tests/test_dependent_weak_users.py``),
the file gives 953 passed and 5 expected failures of
958 tests in about 7 s. Three copies have a source 12 dB or more below the
other users, outside the power spread for which the accuracy limits hold:
user 1 of E (20 dB down, norm error 1.13e-3, RZF error -40.9 dB) and user 1
at 0.25 in workload subband 3 (norm errors 1.04e-3, 1.05e-3 and 1.19e-3 at
LAMBDA 1e-3, 3e-3 and 5e-3 of the mean eigenvalue). These figures are marked
as expected failures, strictly, so that a pass is reported as well. Each of
these outputs equals bit for bit that of the same subband with the copy's
channel set to zero (``test_weak_copy_equals_absent_user`` and
``test_sweep_weak_copy_equals_absent_user``).

The same file run against the model before the pivot thresholds (commit
``c0b68a7``) gives 745 passed, 208 failed and 5 expected failures. There D1
gives all-zero output, the copies of D2, D3 and E keep weights, D2 gives a
norm 16.3 times too large with 21 saturated parts, and 190 tests of the
LAMBDA sweep fail. Every test of the weak independent users passes there.

``test_dependent_combinations.py`` checks users that lie in the span of
other users and independent users after a weak user, against the limits of
the specification, section 12, for the cases of ``r12_combined_users``,
``r12_weak_copies`` and ``r12_correlated_users`` and for sweeps of the same
kinds over the workload. A dependent user passes with zero weights and the
other users within the figures that section 12 states for them, or with
weights inside the section 12 row of its eigenvalue ratio and power spread.

=========================================  ==========================================  ========================================
tests                                      inputs                                      checks
=========================================  ==========================================  ========================================
three input checks                         the ten cases                               user 5 of A1 to A4 is user 1 less user
                                                                                       2, the copies of B1 to B3 repeat a lower
                                                                                       user, C1 to C3 lie inside the limits
``test_combined_user`` (4)                 A1 to A4                                    output not all zero, saturation,
                                                                                       leakage, user 5 zero and the others
                                                                                       within -44.4 dB and 1e-3, or kept
                                                                                       within its section 12 row
``test_weak_copy`` (3)                     B1 to B3                                    as above, others within -34.0 dB and
                                                                                       6.4e-3
``test_correlated_user_keeps_weights``     C1 to C3                                    every user kept, RZF error below
(3)                                                                                    -45 dB, norm error below 1e-3
``test_combined_sweep``                    workload subbands 0 to 23, rho 0.5, 0.7     as ``test_combined_user``
                                           and 0.9, LAMBDA 3e-4 to 1e-2 (288)
``test_weak_copy_sweep``                   subbands 0 to 7, users 6 and 1 scaled by    as ``test_weak_copy``
                                           0.25, 0.18 and 0.1 and copied into 2 and
                                           3, LAMBDA 1e-3 to 2e-2 (192)
``test_correlated_sweep``                  subbands 0 to 23, user 0 scaled by 0.35     inside the limits: user kept, -45 dB,
                                           to 0.45, user 5 on 2 or 7 on 3 at a power   1e-3 (324 subbands); every subband:
                                           share of 0.6 to 0.8, LAMBDA M_00 / 7.2 or   not all zero, saturation, leakage
                                           M_00 / 9 (864)
=========================================  ==========================================  ========================================

The file gives 16 passed in about 17 s. Run against the model of commit
``1d42ed1``, before these thresholds, it gives 3 passed and 13 failed:
A1 and A2 give all-zero weights, A3 a norm 17.1 times too large with 20
parts at the limits, B1 to B3 keep the copies with norm errors of 0.105 to
0.18, C1 to C3 drop user 5, and the three sweeps miss in 128 of 288, 36
of 192 and 24 of 864 subbands.
``test_chained_users.py`` checks the cases of ``r12_chained_users`` and
``r12_weak_correlated_users`` and a third of their sweeps (every third
workload subband). A chained user passes with zero weights and the other
users inside the section 12 row of their own eigenvalue ratio and spread, or
with weights inside the row of all eight users. A weak mixed user must keep
its weights wherever a row covers its input, and there lie inside the looser
of its ratio row and spread row. The file gives 12 passed and 1 strict
expected failure in about 5 s. The expected failure is the accuracy of nine
kept weak mixed users, up to 1 dB outside their rows, with outputs bit-equal
to those of release 1.2. Run against the model before the span unit (commit
``5b34187``), 9 of the 13 tests fail: D1 and D2 give all-zero weights, D3
24 parts at the limits, D4 keeps user 6 at -10.6 dB and a norm error of
0.279, E1 to E3 drop user 5, the chained sweep misses in 133 of 144
subbands, and the weak mixed sweep drops user 5 in 245 of 864.

``test_strong_dependent_users.py`` checks the other users where a user in
the span of other users falls, for the cases of
``r12_strong_dependent_users`` (S1 to S4, combinations of the sweep below)
and for every combination of ``model/dependent_sweep.py`` (2,880 inputs, of
which user 6 falls in 2,342). The other users must lie inside the looser of
the section 12 row of their own eigenvalue ratio and spread and their own
figures with user 6's channel set to zero (1 dB and twice the norm error
above those).

===================================================  ========================  ====================================
tests                                                inputs                    checks
===================================================  ========================  ====================================
``test_strong_cases_are_combinations_of_the_sweep``  S1 to S4                  G, H and LAMBDA equal the sweep's
``test_strong_user_falls`` (4)                       S1 to S4                  only user 6 has zero weights, no
                                                                               saturation, leakage below -70 dB
``test_strong_user_is_above_the_others`` (4)         S1 to S4                  user 6 5 dB or more above the others
``test_channel_zero_meets_the_rows`` (4)             S1 to S4, user 6 at zero  the other users inside their row
``test_strong_user_leaves_the_others_``              S1 to S4                  the other users inside the limit
``their_accuracy`` (4, strict expected                                         above
failures)
``test_combination_sweep_drops``                     the 2,880 combinations    user 6 falls in 2,342
``test_combination_sweep_keeps_the_``                the 2,880 combinations    no saturation, leakage, and where
``others_accuracy`` (strict expected                                           user 6 falls the limit above
failure)
===================================================  ========================  ====================================

The file gives 14 passed and 5 strict expected failures in about 27 s on
four workers. The expected failures are the known issue of section 12: the
block exponents sC and g count the fallen user, and S1 to S4 read -24.3,
-28.4, -40.7 and -28.3 dB against -41.7, -45, -45 and -41.7 dB, and 587 of
the combinations miss. Run against the model before the span unit (commit
``5b34187``, with the case list of this file added), 3 tests fail: user 6
keeps weights in S2 (-2.7 dB), S2's accuracy test then passes against its
strict mark, and user 6 falls in 1,646 combinations, of which 277 miss.

``model/dependent_sweep.py`` gives the wider sweeps of section 12
(combinations of up to four users, scaled copies, chained users, weak mixed
users and mixed users), which no test holds to a limit. Its mixed users that
share 70% or more of their power with another are listed there as a known
weakness.

