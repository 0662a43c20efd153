.. ----------------------------------------------------------------------------
.. 036_gate_tree_trials.rst  tree-stage trials with the SRAM clock gates
.. ----------------------------------------------------------------------------

=====================================================================
Run 036: tree-stage trials of both outlines with the SRAM clock gates
=====================================================================

1. Runs
=======

Both outlines were built to global route in trial folders from the working
tree of commit ``f071213`` (the SRAM clock gates in the RTL, the tree
stage feeding each SRAM's gate in place of its clock buffer), before the
pin-placement procedure and the relocation change, which do not change
the placement. The first trial (036a) ran with the wrapper's ``ICGx1``
gate; it was stopped in the tree stage. The second (036b) ran the tree
stage again on 036a's placed databases with the gates swapped to
``ICGx8DC`` (commit ``d96ea44``), and the derivative reached global route
before it was stopped, because the release builds (runs 040 and 041)
had by then reached the same point with the same figures.

2. SRAM clock lead with ICGx1
=============================

The tree stage's SRAM branch (FLW-0952) in 036a gave the leads below. In
the derivative, ``u_cbuf1`` and ``u_ubuf`` were fed from the root net and
still led by less than 40 ps.

=========  ==================  ==================
SRAM       base, ps            derivative, ps
=========  ==================  ==================
u_cbuf0    80.7                51.0
u_cbuf1    59.5                28.6 (root net)
u_hbuf0    62.5                42.4
u_hbuf1    74.3                80.0
u_pbuf     69.7                70.5 (root net)
u_ubuf     51.8                38.6 (root net)
u_vbuf     57.6                56.5
=========  ==================  ==================

The wrapper's ``ICGx1`` drives the SRAM's 25 fF clock pin with about
160 ps of delay and 325 ps of slew at SS (the Liberty table at 28 fF and
40 ps input slew), against the 25 ps or so of the ``BUFx4`` that drove the
pin in releases 1.0.1 and 1.1. Its slew at TT (about 210 ps) would also
have broken sign-off's 60 ps clock slew limit at each SRAM.

3. With ICGx8DC
===============

``ICGx8DC`` gives 38 ps of delay and 45 ps of slew at SS at the same load
(30 ps of slew at TT). The tree stage of 036b, and of runs 040 and 041 at
``d96ea44`` to a tenth of a picosecond, gave:

=========  ========  ===========
SRAM       base, ps  derivative, ps
=========  ========  ===========
u_cbuf0    58.7      59.7
u_cbuf1    66.8      63.2
u_hbuf0    55.7      52.2
u_hbuf1    68.8      59.9
u_pbuf     64.0      58.0
u_ubuf     58.8      54.3
u_vbuf     52.0      62.2
=========  ========  ===========

The register mean is 502.6 ps in the base (483.5 ps in run 021) and
442.4 ps in the derivative. The derivative's global route of 036b had no
overflow (M2 55.5%, M3 50.2%, M4 46.9%). Its setup repair started at
-21.9 ps and ended at +0.22 ps (run 033: -24.4 to +0.08 ps), and its hold
repair started at -29.1 ps (run 033: -19.6 ps); the trial was stopped
during hold repair.
