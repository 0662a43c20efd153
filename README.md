# Seamount-NSP

Seamount-NSP is the null-space projection precoder of a subband-full-duplex
massive-MIMO radio unit. For each subband it takes the coupling matrix from 64
transmit antennas into 8 receive directions and the channels of 8 downlink
users, finds the coupling's null space by Householder QR, projects the user
channels into it, computes regularized zero-forcing weights and maps them back
to 64 antennas. It is one flat ASAP7 block, `nsp`, at 1.0625 GHz with seven
64x256 SRAMs.

![Routed layout of run 016](doc/images/layout_route.png)

*The routed block of run 016 (RTL commit `b4d9f4e`, `make signoff` at commit `fd848f6`): SRAMs red, M2 green, M3 ochre, M4 cyan, M5 pink, M6 violet, M7 orange; made by `make flow-picture` from `6_final.odb`.*

## Status

The block is **signed off**: `make signoff` at commit `fd848f6` (run 016,
`runs/016_make_signoff.rst`) ended `SIGNOFF PASS nsp: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`, and its
`--record` wrote `runs/signoff.csv` (committed in `c4e206e`). The RTL is
frozen at commit `b4d9f4e`. That invocation reused run 012's stages up to
detailed routing, whose inputs had not changed, and ran the closing ECO in
the fill stage (`flow/eco_close.tcl`: a repeater on one detoured clock
leaf net, reg_clk's root chain one buffer shorter, 8 delay buffers at the
SRAM clock pins, hold at a 3 ps margin, the shift-mode reset hold and a
buffer on `scan_in[6]`, their routing and the threshold-voltage swaps on
the ECO's own extraction), the final stage, the hand-off views and sign-off
with the own scripts.

Every own script passes on run 016's final layout (clock report, stage
rule, fanout, SLVT share, floorplan, scan shift and four-state reset
simulation) except `make check-clock-route`, which judges the global route
(`5_1_grt.odb`, run 012's) and fails 7 clock nets: six roots of gated
clocks in the Gram storage and the lanes, and the leaf net below
`u_hbuf1`'s write gate, which the closing ECO splits behind a repeater.
The six roots detour because of the trunks' non-default rule (double
spacing) on M5 to M7, where M6 is the clock's only horizontal layer. The margins are thin: setup
+1.3 ps at SS, hold +1.2 ps at FF, the port registers 1.7 ps inside their
window, the worst slew 0.4 ps under its limit.

Commit `090e327` builds the clock tree without that rule. Run 017
(`runs/017_from_empty.rst`) is `make signoff` at that commit from an empty
build folder, in 3 h 4 min: its placed database is bit for bit run 012's,
its global route passes the clock route check (0 of 1,761 clock nets),
detailed routing took 28 min instead of 111, and every own script passes
on its final layout, with the clk registers spread 82.4 ps instead of
101.9 ps. Its sign-off failed on two items: one port register 0.12 ps
outside the 47.05 ps window and one pin at 345.6 ps of slew. Commits
`9aa8197` and `6224a10` add the closing ECO's slew and port-register steps;
run 018 (`runs/018_eco_steps.rst`, `make signoff` at `6224a10` on run
017's stages) passes both, and every own script, but misses hold at FF by
1.66 ps at the write data of one SRAM (71 endpoints), since the ECO
repairs hold before it routes its new nets and nothing repairs hold after
that routing. The flow at `HEAD` is therefore not signed off; run 016,
made by the flow of `fd848f6`, is the signed-off database of record.
Release 1.0 is not named: it waits for one `make signoff` from an empty
build folder in which sign-off and every own script pass.

The table below gives run 016's figures: its sign-off run and the own
checks that the same `make signoff` ran on its final database. Bench,
mutant and coverage figures are those of the same sign-off run.

| target | limit | measured (run 016) | state |
|---|---|---|---|
| throughput, cycles a subband (bench `workload`) | at most 10,000 | 8,691 | met |
| bench runs on RTL (`signoff` bench) | all pass | 14 of 14 items | met |
| bench on the final netlist (`signoff` gatesim) | all pass, four starts | 20 of 20 items | met |
| final netlist against the RTL (`signoff` equiv, rtl) | equivalent | pass, with `scan_en` and `test_mode` at 0 | met |
| mutants caught, all / control | 85% / 70% | 96.7% / 90.0% (29 of 30, 18 of 20), survivors listed in the run | met |
| line / branch coverage | 90% / 90% | 99.3% / 98.9% (1,813 of 1,826 lines, 982 of 993 branches) | met |
| setup at SS, TT and FF, both modes | no violation | met; +1.3 ps at SS (func), +138.2 ps at TT, +205.5 ps at FF | met |
| hold at SS, TT and FF, both modes | no violation | met; +8.7 ps at SS, +7.8 ps at TT, +1.2 ps at FF | met |
| port registers near the clk mean | 47.05 ps (5% of the period) | 45.4 ps at SS, 34.3 ps at TT, 27.7 ps at FF; 0 of 292 over | met |
| clock slew (`signoff` clocks) | 60 ps | 43.5 ps at TT | met |
| SRAM clock lead on the clk mean (own clock report) | 40 to 80 ps | 49.2 to 75.2 ps | met (estimate: the SRAM view is typical only) |
| reg_clk balanced to clk (own clock report) | under 30 ps | reg_clk mean 12.5 ps after the clk mean | met |
| slew and capacitance (`signoff` electrical) | Liberty and SDC limits | worst slew 319.6 ps at SS (limit 320); capacitance met; every port buffered | met |
| detailed routing (`signoff` routing) | no violation | 0 violations, 0 opens, 0 shorts; 911,483 um of wire | met |
| DRC (`signoff` drc) | clean | pass: the deck ran 258 rules, and the GDS holds every wire, via, pin and cell of the database; SRAMs taken as their LEF pins | met, as judged by the command |
| layout against netlist (`signoff` lvs) | matched | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | met |
| power and static IR drop | at most 2% per rail, 3 mW in each SRAM | 74.7 mW at TT on the workload; drop VDD 0.86% (6.0 mV), VSS 0.78% (5.47 mV) | met (estimate: the SRAM views are typical only) |
| scan shift at 200 MHz, full scan | 16 chains, one domain each | 15 clk chains of 787 to 788 and one reg_clk chain of 157; `SCAN SHIFT PASS` on the final layout | met |
| four-state reset simulation | no unknown control output | `RESET XSIM PASS` | met |
| SLVT share | at most 32% | 2.0% of cells | met |
| stage rule, lanes and scalar unit | at least 612 ps | `STAGE PASS` | met |
| fanout after cloning | at most 24 loads | `FANOUT PASS` | met |
| floorplan check on the routed block | outline, macros, pins, chains, layers | `FLOORPLAN PASS` | met |
| clock nets of the global route against their Steiner length (`make check-clock-route`) | at most twice plus 20 um | 7 of 1,761 over (run 012's global route, reused) | open; 0 over in runs 017 and 018 |
| hand-off timing views against the block (`make views-check`) | within 2 ps better, 8 ps worse | `VIEWS PASS`, `VIEW PASS SS`, `VIEW PASS FF`; at most 0.5 ps better, 0.1 ps worse | met |
| outline | 3:2 at 54%; die area at most 41,853.4 um2 (locked goal) | die 250.02 x 167.40 um (41,853.3 um2), core 247.86 x 165.24 um | met |
| routing layers | M1-M7 signal, M8-M9 power | signal on M2 to M7, clock on M5 to M7 with a non-default rule on the trunks (none from `090e327` on) | met |
| size | at most 100,000 cells (locked: twice the requirements' estimate of about 50,000) | 79,907 synthesized; 72,694 cells in the final layout, buffers and ties aside (`signoff` size) | met |

What is closed: every check of `signoff` (function, bench, gate-level
simulation, equivalence, mutants, coverage, timing in both modes at three
corners, clocks, electrical, routing, DRC, the layout-against-netlist
trace, power and IR drop, the die-area goal), and the own clock report,
stage rule, fanout, SLVT, floorplan, scan shift and four-state reset
checks. What is open: the own clock route check of run 016's reused global
route (it passes from `090e327` on, runs 017 and 018); hold at FF at
`HEAD` (run 018, -1.66 ps); one `make signoff` from an empty build folder
with every check passing; and release 1.0. Each run is listed in
`runs/runs.rst`. Known weaknesses of the flow are listed in the run
records, the latest in `runs/018_eco_steps.rst`, section 5.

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
passed (exit 0) with an empty HOME at commit `06f2a8f` in 6 minutes 52
seconds, with no flow run beside it.

`make signoff` builds every stage from synthesis to GDS under `build/flow`
(run 017 took 3 hours 4 minutes from an empty folder to the end of
sign-off, 28 minutes of it in detailed routing and 20 in the closing ECO),
writes the hand-off views under `build/views`
(GDS, abstract LEF, SS and FF Liberty, netlist, SPEF and resolved SDC of both
modes), and runs the full `signoff run` together with the own scripts on the
routed block: the stage, fanout, SLVT, floorplan and clock reports, the scan
shift simulation through every chain and the four-state reset simulation.
While any of them misses, `make signoff` ends with an error after all have
run (run 009: the stage rule and the clock report).

Other targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `droute`,
`route` (the closing ECO, `flow/eco_close.tcl`, with its routing and the
threshold-voltage swaps, then fill),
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
| `signoff/` | sign-off configuration and locked limits (pending items, when there are any, in `signoff/pending`) |
| `doc/` | specification, interface datasheet, review table, verification plan |
| `runs/` | run table and run records |
