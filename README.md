# Seamount-NSP

Seamount-NSP is the null-space projection precoder of a subband-full-duplex
massive-MIMO radio unit. For each subband it takes the coupling matrix from 64
transmit antennas into 8 receive directions and the channels of 8 downlink
users, finds the coupling's null space by Householder QR, projects the user
channels into it, computes regularized zero-forcing weights and maps them back
to 64 antennas. It is one flat ASAP7 block, `nsp`, at 1.0625 GHz with seven
64x256 SRAMs.

![Routed layout of run 012](doc/images/layout_route.png)

*The routed block of run 012 (RTL commit `b4d9f4e`, flow commit `2d0dfe4`): SRAMs red, M2 green, M3 ochre, M4 cyan, M5 pink, M6 violet, M7 orange; made by `make flow-picture` from `6_final.odb`.*

## Status

The design is **not signed off**. The RTL is frozen at commit `b4d9f4e`,
matches the bit-exact model and passes its bench, mutant and coverage bars.
The latest layout that went through `make signoff` is run 012
(`runs/012_full_flow.rst`): the RTL of `b4d9f4e` with the flow of commit
`2d0dfe4`, whose tree stage balances the gated and ungated clock branches
(`flow/clock_balance.tcl`), followed by detailed routing to its own end and
the threshold-voltage swaps ahead of fill. Its sign-off, at commit
`14a036e`, ended `SIGNOFF OPEN nsp (not signed off): 25 passed; open:
slack, clocks, electrical`.

Setup is met at every corner (+1.0 ps at SS; run 011: -54.5 ps on 26
endpoints), routing has no violation, and the stage rule passes. What is
left is small and has few causes. One clock leaf net below `u_hbuf1`'s
write gate is routed at 2.3 times its Steiner length, which puts two port
registers 130.4 ps after the clk mean and three leaf buffers 22.6 ps over
the slew limit. The shift-mode reset hold misses by 9.8 ps, since the full
ECO that mended it in run 011 is out of the flow (its routing pass rerouted
every net and did not hold its repair). Hold in func misses by 1.1 ps on 4
reg_clk endpoints at FF, and `scan_in[6]` has no buffer. The own clock
report fails on the SRAM lead (up to 98.9 ps) and on reg_clk's balance
(35.8 ps).

The table below gives run 012's figures: `signoff run signoff/nsp.toml
--record` in `make signoff` (it wrote `runs/signoff.csv`) and the own
checks that the same `make signoff` ran on the final database. Bench,
mutant and coverage figures are those of the same sign-off run.

| target | limit | measured (run 012) | state |
|---|---|---|---|
| throughput, cycles a subband (bench `workload`) | at most 10,000 | 8,691 | met |
| bench runs on RTL (`signoff` bench) | all pass | 14 of 14 items | met |
| bench on the final netlist (`signoff` gatesim) | all pass, four starts | 20 of 20 items | met |
| final netlist against the RTL (`signoff` equiv, rtl) | equivalent | pass, with `scan_en` and `test_mode` at 0 | met |
| mutants caught, all / control | 85% / 70% | 96.7% / 90.0% (29 of 30, 18 of 20), 3 survivors listed in the run | met |
| line / branch coverage | 90% / 90% | 99.3% / 98.9% (1,813 of 1,826 lines, 982 of 993 branches) | met |
| setup at SS, TT and FF, both modes | no violation | met; +1.0 ps at SS | met |
| hold at SS, TT and FF, both modes | no violation | func FF -1.1 ps (4 reg_clk endpoints); shift -9.8 ps at SS, -7.6 ps at TT and FF (`rst_n` to the core reset synchronizer) | open |
| port registers near the clk mean | 47.05 ps (5% of the period) | 130.4 ps at SS, 2 of 292 over (one detoured leaf net) | open |
| clock slew (`signoff` clocks) | 60 ps | met | met |
| SRAM clock lead on the clk mean (own clock report) | 40 to 80 ps | 75.2 to 98.9 ps, 5 of 7 over | open |
| reg_clk balanced to clk (own clock report) | under 30 ps | reg_clk mean 35.8 ps after the clk mean | open |
| slew and capacitance (`signoff` electrical) | Liberty and SDC limits | 3 pins over 320 ps (342.6 ps at SS, all on the detoured clock net); `scan_in[6]` without a buffer; capacitance met | open |
| detailed routing (`signoff` routing) | no violation | 0 violations, 0 opens, 0 shorts; 911,577 um of wire | met |
| DRC (`signoff` drc) | clean | pass on the 89 of 442 windows that the deck ran on; 46,969 markers in 16 rules that the command does not judge (stock blocks break them too); SRAMs taken as their LEF pins | met, as judged by the command |
| layout against netlist (`signoff` lvs) | matched | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | met |
| power and static IR drop | at most 2% per rail, 3 mW in each SRAM | 74.7 mW at TT on the workload; drop VDD 0.86% (6.0 mV), VSS 0.78% (5.47 mV) | met (estimate: the SRAM views are typical only) |
| scan shift at 200 MHz, full scan | 16 chains, one domain each | 15 clk chains of 787 to 788 and one reg_clk chain of 157; `SCAN SHIFT PASS` on the final layout | met |
| four-state reset simulation | no unknown control output | `RESET XSIM PASS` | met |
| SLVT share | at most 32% | 2.1% of cells | met |
| stage rule, lanes and scalar unit | at least 612 ps | `STAGE PASS`: no group below 612 ps, none misses setup | met |
| fanout after cloning | at most 24 loads | 24 at most | met |
| floorplan check on the routed block | outline, macros, pins, chains, layers | `FLOORPLAN PASS` | met |
| hand-off timing views against the block (`make views-check`, `runs/views_012.rst`) | within 2 ps better, 8 ps worse | SS and FF pass: at most 1.1 ps better, 3.7 ps worse | met |
| outline | 3:2 at 54%; die area at most 41,853.4 um2 (locked goal) | die 250.02 x 167.40 um (41,853.3 um2), core 247.86 x 165.24 um, 53.7% starting utilization | met |
| routing layers | M1-M7 signal, M8-M9 power | signal on M2 to M7, clock on M5 to M7 with a non-default rule on the trunks | met |
| size | at most 100,000 cells (locked: twice the requirements' estimate of about 50,000) | 79,907 synthesized, 90,437 in the final layout | met |

What is closed: function (RTL against the model on every case, and the
final netlist against the RTL and on the bench), throughput, bench,
mutants, coverage, setup, detailed routing, the layout-against-netlist
trace, power and IR drop, the stage rule, the floorplan check, the
four-state reset simulation and the scan shift simulation on the final
layout. What is open: hold (shift-mode reset and 4 reg_clk endpoints at
FF), the port skew and slew of one detoured clock net, one unbuffered scan
input, and the own clock report. Each open item stands with its figure,
cause and the attempts made in `signoff/pending`, and each run in
`runs/runs.rst`. Known weaknesses of the flow are listed in the run
records, the latest in `runs/012_full_flow.rst`, section 7.

## Tools

The project needs the installed tools below; nothing else is downloaded.

| tool | use |
|---|---|
| `signoff` | the sign-off command: every check, configured in `signoff/nsp.toml` |
| OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang` | synthesis to layout, ASAP7 platform |
| Verilator 5, Icarus Verilog 13 | bench, unit tests, four-state and scan simulations |
| KLayout | layout pictures |
| Python 3 with NumPy and pytest | the model and its tests |

## Use

The test command, which CI (`.ci/run`) runs, is

    make test

It runs the model tests, checks that the committed vectors are current, runs
the unit tests and the four-state reset simulation, runs
`signoff run signoff/nsp.toml --only lock,design,bench,mutants,coverage`, runs
the own report scripts on their bad inputs, places the design through global
placement with the constraint and floorplan checks, and runs
`signoff run --early` on the placed database. A clean run of `.ci/run` in a fresh clone
passed (exit 0) with an empty HOME at commit `0aac2dd` in 23 minutes 46
seconds, at low priority beside a detailed routing on 14 threads (9
minutes 22 seconds at `7b2ac1e` beside a global route).

`make signoff` builds every stage from synthesis to GDS under `build/flow`
(run 009 took about 3 hours 20 minutes from an empty folder to GDS, 88 minutes of it in detailed routing, and the sign-off run 35 minutes more), writes the hand-off views under `build/views`
(GDS, abstract LEF, SS and FF Liberty, netlist, SPEF and resolved SDC of both
modes), and runs the full `signoff run` together with the own scripts on the
routed block: the stage, fanout, SLVT, floorplan and clock reports, the scan
shift simulation through every chain and the four-state reset simulation.
While any of them misses, `make signoff` ends with an error after all have
run (run 009: the stage rule and the clock report).

Other targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `droute`,
`route` (the threshold-voltage swaps, `flow/eco_swap.tcl`, and fill),
`final` (flow stages, each saved under `build/flow` and rebuilt only when
the content of its inputs changes), `make eco-trial` (the full ECO
on a copy of the global route, with estimated wires and no routing),
`make eco-route-trial` (the ECO steps that `ECO_STEPS` names on a copy of a
detailed route, in a fresh session), `make flow-checks` (reports on the
placed block), `make final-checks` (the same on the routed block),
`make check-clock-route` (clock nets of the global route against their
Steiner length), `scripts/clock_groups.tcl` and `scripts/path_skew.tcl`
(clock arrival by clock gate, and failing paths split into launch clock,
data and capture clock), `make views`, `make views-check`, and
`make flow-picture FLOW_PICTURE_DB=... FLOW_PICTURE_WIRES=1`. `build/` may
be a link to a cache folder.

The block is one flat level, so timing is signed off on it alone and no flat
timing script across levels is needed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; `rtl/model/` holds simulation models of the SRAM and the clock gate |
| `tb/` | the self-checking top-level testbench |
| `model/` | bit-exact Python model, floating-point reference, schedule and vector generator |
| `tests/` | unit benches, vector cases (`tests/cases/`, generated by `model/gen_vectors.py`) and bad inputs of the own checks |
| `flow/` | constraints by mode and the flow's configuration and hooks |
| `scripts/` | own reports, simulations and the hand-off view writer |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface datasheet, review table, verification plan |
| `runs/` | run table and run records |
