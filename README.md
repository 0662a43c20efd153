# Seamount-NSP

Seamount-NSP is the null-space projection precoder of a subband-full-duplex
massive-MIMO radio unit. For each subband it takes the coupling matrix from 64
transmit antennas into 8 receive directions and the channels of 8 downlink
users, finds the coupling's null space by Householder QR, projects the user
channels into it, computes regularized zero-forcing weights and maps them back
to 64 antennas. It is one flat ASAP7 block, `nsp`, at 1.0625 GHz with seven
64x256 SRAMs.

![Routed layout of run 009](doc/images/layout_route.png)

*The routed block of run 009 (RTL commit `b4d9f4e`, flow commit `5d6f5ee`): SRAMs red, M2 green, M3 ochre, M4 cyan, M5 pink, M6 violet, M7 orange; made by `make flow-picture` from `6_final.odb`.*

## Status

The design is **not signed off**. The RTL is frozen at commit `b4d9f4e`,
matches the bit-exact model and passes its bench, mutant and coverage bars.
The latest layout that went through `make signoff` is run 011
(`runs/011_full_flow.rst`): the RTL of `b4d9f4e` with wire estimates
fitted to run 009's extraction (`scripts/calibrate_rc.py`), repair of
every failing endpoint, detailed routing to its own end with no
violation, the full ECO in the router's session and the
threshold-voltage swaps ahead of fill. Its sign-off, at commit `5968e44`,
ended `SIGNOFF FAIL nsp: 24 passed; failed: routing; open: slack, clocks,
electrical`. `routing` failed only because its pending row held nothing
any more (no violation, no open, no short), and the row is removed.

Against run 009, setup at SS went from -92.0 ps (68 endpoints, TNS
-2.37 ns) to -54.5 ps (26 endpoints, TNS -0.65 ns), the shift-mode reset
hold from -90.8 ps to -49.8 ps, and the worst port register from 113.9 ps
to 83.3 ps off the clk mean. Hold at FF got worse (-7.2 ps to -37.5 ps) with
the ECO's routing pass, which rerouted every net. The ECO is out of the
flow since. All 26 failing setup paths start at two ungated engine_pair
clones, clocked 77 ps later on average than the gated lane registers that
capture them (`scripts/path_skew.tcl`); the tree stage now balances the
gated and ungated branches (`flow/clock_balance.tcl`, run 012).

The table below gives run 011's figures: `signoff run signoff/nsp.toml
--record` in `make signoff` (it wrote `runs/signoff.csv`), and the own
checks on the same final database (`make flow-checks` on a copy,
`scan-shift-final`, `reset-xsim`). Bench, mutant and coverage figures are
those of the same sign-off run.

| target | limit | measured (run 011) | state |
|---|---|---|---|
| throughput, cycles a subband (bench `workload`) | at most 10,000 | 8,691 | met |
| bench runs on RTL (`signoff` bench) | all pass | 14 of 14 items | met |
| bench on the final netlist (`signoff` gatesim) | all pass, four starts | 20 of 20 items | met |
| final netlist against the RTL (`signoff` equiv, rtl) | equivalent | pass, with `scan_en` and `test_mode` at 0 | met |
| mutants caught, all / control | 85% / 70% | 96.7% / 90.0% (29 of 30, 18 of 20), 3 survivors listed in the run | met |
| line / branch coverage | 90% / 90% | 99.3% / 98.9% (1,813 of 1,826 lines, 982 of 993 branches) | met |
| setup at SS, final layout | no violation | WNS -54.5 ps, TNS -0.65 ns, 26 of 25,901 endpoints | open |
| hold at SS, TT and FF, both modes | no violation | func FF -37.5 ps (62 endpoints), TT -15.4 ps (8); shift -49.8 ps at SS (`rst_n` to the core reset synchronizer) | open |
| port registers near the clk mean | 47.05 ps (5% of the period) | 83.3 ps at SS, 4 of 292 over; 68.7 ps at FF | open |
| clock slew (`signoff` clocks) | 60 ps | 170.2 ps at TT on 4 pins | open |
| SRAM clock lead on the clk mean (own clock report) | 40 to 80 ps | 40.0 to 107.4 ps, 5 of 7 over | open |
| reg_clk balanced to clk (own clock report) | under 30 ps | reg_clk mean 14.4 ps after the clk mean | met |
| slew and capacitance (`signoff` electrical) | Liberty and SDC limits | 50 pins over 320 ps at SS (worst 420.1 ps), 25 at TT, 17 at FF; capacitance met | open |
| detailed routing (`signoff` routing) | no violation | 0 violations, 0 opens, 0 shorts; 909,337 um of wire | met |
| DRC (`signoff` drc) | clean | pass on the 89 of 442 windows that the deck ran on; 47,943 markers in 16 rules that the command does not judge (stock blocks break them too); SRAMs taken as their LEF pins | met, as judged by the command |
| layout against netlist (`signoff` lvs) | matched | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | met |
| power and static IR drop | at most 2% per rail, 3 mW in each SRAM | 74.8 mW at TT on the workload; drop VDD 0.86% (6.01 mV), VSS 0.78% (5.47 mV) | met |
| scan shift at 200 MHz, full scan | 16 chains, one domain each | 15 clk chains of 787 to 788 and one reg_clk chain of 157; `SCAN SHIFT PASS` on the final layout | met |
| four-state reset simulation | no unknown control output | `RESET XSIM PASS` | met |
| SLVT share | at most 32% | 2.8% of cells, 3.1% of cell area | met |
| stage rule, lanes and scalar unit | at least 612 ps | no group below 612 ps; 4 groups miss setup on the routed block (6 in run 009) | open |
| fanout after cloning | at most 24 loads | 24 at most | met |
| floorplan check on the routed block | outline, macros, pins, chains, layers | `FLOORPLAN PASS` | met |
| hand-off timing views against the block (`make views-check`) | within 2 ps better, 8 ps worse | SS and FF pass, at most 0.4 ps better | met |
| outline | 3:2 at 54%; die area at most 41,853.4 um2 (locked goal) | die 250.02 x 167.40 um (41,853.3 um2), core 247.86 x 165.24 um, 53.7% starting utilization, 59% final | met |
| routing layers | M1-M7 signal, M8-M9 power | signal on M2 to M7, clock on M5 to M7 with a non-default rule on the trunks | met |
| size | at most 100,000 cells (locked: twice the requirements' estimate of about 50,000) | 79,907 synthesized, 93,415 in the final layout | met |

What is closed: function (RTL against the model on every case, and the
final netlist against the RTL and on the bench), throughput, bench,
mutants, coverage, detailed routing, the layout-against-netlist trace,
power and IR drop, the floorplan check, the hand-off views' check, the
four-state reset simulation and the scan shift simulation on the final
layout. What is open: setup, hold, port skew, clock slew and data slew,
the SRAM clock lead of the own clock report and the stage rule on the
routed block. Each open item stands with its figure and cause in
`signoff/pending`, and each run in `runs/runs.rst`. Known weaknesses of
the flow are listed in the run records, the latest in
`runs/011_full_flow.rst`, section 8.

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
passed (exit 0) with an empty HOME at commit `99e0f6e`, beside a detailed
routing on 14 threads.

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
