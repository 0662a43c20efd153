.. ----------------------------------------------------------------------------
.. 035_power_breakdown.rst  power of release 1.0.1 by unit and SRAM accesses
.. ----------------------------------------------------------------------------

=====================================================================
Run 035: where release 1.0.1's power goes, and the SRAM clock saving
=====================================================================

1. Runs
=======

``make power-groups`` on run 021's sign-off power table (release 1.0.1,
``build/signoff/nsp/power/instances.tsv`` with its final netlist) and on
run 033's (release 1.1); ``make sram-access`` on the RTL of ``b4d9f4e``
(the SRAMs on the free-running clock) with the locked testbench's
``workload`` run; ``make idle-power`` on run 021's final netlist with
sign-off's TT extraction, 10,000 idle cycles. All at commit ``bb39adc``'s
scripts.

2. Power by unit
================

The table adds up to sign-off's figure: 53.570 mW in the table and
7 x 3.0 mW of SRAM budget, which sign-off adds outside it, give 74.570 mW,
equal to ``power_mw``. Run 033's table gives 53.896 + 21 = 74.896 mW.

=============================  ===========  ===========
unit (mW at TT, workload)      run 021      run 033
=============================  ===========  ===========
7 SRAMs, view part             21.010       21.021
7 SRAMs, budget (sign-off)     21.000       21.000
sequencer                      5.661        5.521
lanes 0 to 3                   16.248       16.734
clk tree                       4.146        3.926
clock trees behind gates       3.367        3.589
memory wrappers                1.352        1.250
Gram scratch                   0.880        0.897
top level                      0.402        0.430
scalar unit                    0.129        0.144
input writer                   0.096        0.097
reg_clk tree                   0.092        0.101
register file                  0.089        0.089
clock gates                    0.082        0.082
output streamer                0.012        0.011
=============================  ===========  ===========

Each SRAM view's 3.0 mW is almost all clock: the view charges 1.345 pJ on
each clock edge, whatever ``ce_in`` is, which is 2.858 mW at 1.0625 GHz.

3. SRAM accesses
================

The workload runs 24 subbands in 208,893 cycles. The accesses of each
SRAM, and its clock power if it were clocked only in its access cycles, are
given below.

=========  ========  =======  ===============  ===============
SRAM       accesses  share    clock, free mW   clock, gated mW
=========  ========  =======  ===============  ===============
u_cbuf0    22,884    10.95%   2.858            0.313
u_cbuf1    22,884    10.95%   2.858            0.313
u_hbuf0    3,072     1.47%    2.858            0.042
u_hbuf1    3,072     1.47%    2.858            0.042
u_vbuf     68,304    32.70%   2.858            0.935
u_pbuf     33,792    16.18%   2.858            0.462
u_ubuf     24,576    11.76%   2.858            0.336
=========  ========  =======  ===============  ===============

The prediction is 17.56 mW saved, from 74.57 to about 57.0 mW before the
cost of the seven gates. ``u_vbuf`` is accessed in a third of the cycles,
more than the sixth that the pass table suggested.

4. Other power in cycles that do no work
========================================

The lanes' operand and product registers, the Gram scratch, the memory
read and write registers and the output streamer are already behind clock
gates whose enables follow their valid signals. The lanes' gated
flip-flops see a clock edge in 53 to 62% of cycles, the memory wrappers'
in 8% and the Gram scratch's in 0.1%, and the lanes' logic power is
arithmetic work. None of these holds
1 mW that a further gate would save.

The sequencer's 1,381 flip-flops all run on the free clock: 2.90 mW in the
flip-flops and about 1.7 mW in the leaf buffers that drive them, with a
mean output activity of 0.095. A gate on its rarely written registers
could save an estimated 2 to 3 mW. It is not in release 1.2: the SRAM
change alone is predicted to meet the 60 mW goal, and gating the
sequencer's registers means new gates and enables across its schedule
state, which was left for a later change.

5. Idle power
=============

With both clocks running and no subband in flight, run 021's netlist took
28.07 mW from its cells and SRAM views, 49.07 mW with the SRAM budget:
20.91 mW in the SRAM views, 4.15 mW in the clk tree and 2.23 mW in the
sequencer's flip-flops. 315,854 pins took their activity from the idle
trace and 6,528 (2.0%) did not. The same setup fed with sign-off's
workload activity gave 74.45 mW against sign-off's 74.57 mW. An own
workload activity of the final netlist was not obtained: Verilator 5.046
stopped with an internal error whenever the netlist was traced under the
locked testbench.
