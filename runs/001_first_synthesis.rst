.. ----------------------------------------------------------------------------
.. 001_first_synthesis.rst  first synthesis of the full RTL
.. ----------------------------------------------------------------------------

=============================
Run 001: first full synthesis
=============================

1. Run
======

The complete RTL at commit ``c9dc5de`` was synthesized with ``make synth``
(Yosys through OpenROAD-flow-scripts, slow-corner LVT and SLVT libraries,
delay-oriented ABC script, 941 ps, flat). The run set ``LANES`` and the
outline.

2. Result
=========

The synthesized netlist holds the counts below, as printed by Yosys's
statistics.

==========================  ==========
item                        count
==========================  ==========
cells (with 7 SRAMs)        80,939
flip-flops (DFFHQNx1)       10,566
clock gates (ICGx1)         125
area, cells and SRAMs       20,865 um2
area, SRAMs                 10,893 um2
==========================  ==========

The first synthesis of the sequencer stopped with ``Synthesized memory size
4096 exceeds SYNTH_MEMORY_MAX_BITS``. The pass and scalar command tables of
the sequencer are read-only tables, which Yosys infers as memories, so the
limit was raised to 32,768 bits and the tables map to logic.

3. Decisions
============

``LANES`` stays at 4. The model's cycle table gives 11,875 cycles a subband at
three lanes (over the 10,000 limit), 8,691 at four, and more at five and six
(each word still takes two slots a lane), so four is the only count that holds
the limit with the fewest cells.

The plan's estimate of about 50,000 placed cells is corrected. Four lanes with
their operand and result registers, the scalar unit and the Gram scratch alone
come to about 60,000 cells, and the whole block synthesizes to 80,939. No logic
was added or removed to move the count.

The outline was set from this run: 11,013 um2 of standard cells with every
flip-flop at the size of its scan twin, plus the SRAMs, at 54% gives 40,566
um2, rounded to whole rows and sites as 247.86 by 165.24 um (3:2).
