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
edge_cases       R1, R3, R9 and R11 cases, pivot, saturation and LAMBDA limits
===============  ============================================================

2. Mutants
==========

The last mutant run (``signoff --only mutants`` on commit ``b4d9f4e`` with the
bench of ``51fa453``) caught 29 of 30 mutants drawn over all modules and 18 of
20 in control logic; two more were proved equivalent and replaced. Three
survivors remain. Each was traced in simulation with the mutant switched by a
plusarg against an unchanged copy, over the ``edge_cases`` and ``framing``
runs; every element-bus load, lane operand, scalar command, the scalar bus and
``m_axis`` stayed identical. This is a simulation argument, not a proof; the
tool's own proof did not finish in its time.

* 17, ``nsp_sequencer``, ``token_late[31]`` stuck at 1 in the position
  compare: it makes kind ``KIND_VDOT`` take the fused-pass value of the
  enable and slot field, which for the two positions that VDOT uses equals its
  own value.
* 90, ``nsp_input``, ``dropping`` stuck at 0 in ``beat_kept``: beats that are
  being dropped after a missing ``s_axis_tlast`` are written into the buffer
  pair that the input writer owns. The pair reaches the engine only after 256
  kept beats from count 0 have rewritten all 128 words, and the frame-error
  count and ``s_axis_tready`` do not depend on the mutated signal.
* 101, ``nsp_scalar``, ``command_valid`` stuck at 1 in the SUB issue: the
  sequencer shows the SUB opcode while not valid only in the cycle before each
  of its two SUB commands, with the same destination, so the spurious result
  is overwritten one cycle later by the real one.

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
the platform's cell models. On the run 002 placement the chains held 761 to
762 flip-flops (clk, chains 0 to 14) and 159 (reg_clk, chain 15), and every
pattern came out intact with all 125 clock-gate enables at 0. Both scripts
fail on their bad inputs (``make -f scripts/checks.mk check-scripts-fail``).
The shift simulation takes about 13 minutes and is not part of CI.
