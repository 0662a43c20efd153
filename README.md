# Seamount-NSP

Seamount-NSP is the null-space projection precoder of a subband-full-duplex
massive-MIMO radio unit. For each subband it takes the coupling matrix from 64
transmit antennas into 8 receive directions and the channels of 8 downlink
users, finds the coupling's null space by Householder QR, projects the user
channels into it, computes regularized zero-forcing weights and maps them back
to 64 antennas. It is one flat ASAP7 block, `nsp`, at 1.0625 GHz with seven
64x256 SRAMs.

![Routed layout of run 020](doc/images/layout_route.png)

*The routed block of run 020 (RTL commit `b4d9f4e`, `make signoff` at commit `ec6b713` from an empty build folder): SRAMs red, M2 green, M3 ochre, M4 cyan, M5 pink, M6 violet, M7 orange; made by `make flow-picture` from `6_final.odb`.*

## Status

**Release 1.0.** The block is **signed off**: one `make signoff` at commit
`ec6b713`, from an empty build folder (run 020, `runs/020_release.rst`),
built every stage from synthesis to the hand-off views in 3 h 21 min and
ended `SIGNOFF PASS nsp: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`; every own script passed on its final
database, and `make views-check` passed on its views. Its `--record` wrote
`runs/signoff.csv` (committed in `b2d7048`), and `signoff run
signoff/nsp.toml --release` at commit `b2d7048` on the same build ended
`SIGNOFF PASS nsp: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults`, its record check finding all 16 recorded figures within
2%. The RTL is frozen at commit `b4d9f4e`.

The table below gives run 020's figures: its sign-off run and the own
checks that the same `make signoff` ran on its final database. Figures
that rest on the SRAM's typical-only view are marked as estimates.

| target | limit | measured (run 020, commit `ec6b713`) | state |
|---|---|---|---|
| throughput, cycles a subband (bench `workload`) | at most 10,000 | 8,691 | met |
| bench runs on RTL (`signoff` bench) | all pass | 14 of 14 items | met |
| bench on the final netlist (`signoff` gatesim) | all pass, four starts | 20 of 20 items | met |
| final netlist against the RTL (`signoff` equiv, rtl) | equivalent | pass, with `scan_en` and `test_mode` at 0 | met |
| mutants caught, all / control | 85% / 70% | 96.7% / 90.0% (29 of 30, 18 of 20); survivors 17, 90 and 101, listed in `doc/verification.rst` | met |
| line / branch coverage | 90% / 90% | 99.3% / 98.9% (1,813 of 1,826 lines, 982 of 993 branches) | met |
| setup at SS, TT and FF, both modes | no violation | met; +2.6 ps at SS (func), +151.6 ps at TT, +218.3 ps at FF | met (paths through the SRAMs: estimate) |
| hold at SS, TT and FF, both modes | no violation | met; +6.4 ps at SS, +8.9 ps at TT, +2.5 ps at FF | met (paths through the SRAMs: estimate) |
| port registers near the clk mean | 47.05 ps (5% of the period) | 24.5 ps at SS, 20.7 ps at TT, 22.2 ps at FF; 0 of 292 over | met |
| clock slew (`signoff` clocks) | 60 ps | 50.1 ps at TT | met |
| SRAM clock lead on the clk mean (own clock report) | 40 to 80 ps | 49.0 to 71.4 ps | met (estimate: the SRAM view is typical only) |
| reg_clk balanced to clk (own clock report) | under 30 ps | reg_clk mean 0.1 ps after the clk mean | met |
| slew and capacitance (`signoff` electrical) | Liberty and SDC limits | worst slew 319.2 ps at SS (limit 320); capacitance 14.0 fF (limit 23.0); every port buffered | met |
| detailed routing (`signoff` routing) | no violation | 0 violations, 0 opens, 0 shorts; 885,581 um of wire | met |
| DRC (`signoff` drc) | clean | pass: the deck ran 258 rules, and the GDS holds every wire, via, pin and cell of the database; SRAMs taken as their LEF pins | met, as judged by the command |
| layout against netlist (`signoff` lvs) | matched | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | met |
| power and static IR drop | at most 2% per rail, 3 mW in each SRAM | 74.6 mW at TT on the workload; drop VDD 0.86% (6.0 mV), VSS 0.78% (5.47 mV) | met (estimate: the SRAM views are typical only) |
| scan shift at 200 MHz, full scan | 16 chains, one domain each | 15 clk chains of 787 to 788 and one reg_clk chain of 157; `SCAN SHIFT PASS` on the final layout | met |
| four-state reset simulation | no unknown control output | `RESET XSIM PASS` | met |
| SLVT share | at most 32% | 2.6% of cells, 2.7% of cell area | met |
| stage rule, lanes and scalar unit | at least 612 ps | `STAGE PASS` | met |
| fanout after cloning | at most 24 loads | `FANOUT PASS` | met |
| floorplan check on the routed block | outline, macros, pins, chains, layers | `FLOORPLAN PASS` | met |
| clock nets of the global route against their Steiner length (`make check-clock-route`) | at most twice plus 20 um | `CLOCK ROUTE PASS`: 0 of 1,761 over (run 020's global route) | met |
| hand-off timing views against the block (`make views-check`) | within 2 ps better, 8 ps worse | `VIEWS PASS`, `VIEW PASS SS`, `VIEW PASS FF`; at most 0.5 ps better, 0.1 ps worse | met |
| outline | 3:2 at 54%; die area at most 41,853.4 um2 (locked goal) | die 250.02 x 167.40 um (41,853.3 um2), core 247.86 x 165.24 um | met |
| routing layers | M1-M7 signal, M8-M9 power | signal on M2 to M7, clock on M5 to M7 | met |
| size | at most 100,000 cells (locked: twice the requirements' estimate of about 50,000) | 79,907 synthesized; 72,694 cells in the final layout, buffers and ties aside (`signoff` size) | met |

What is closed: every check of `signoff` (function, bench, gate-level
simulation, equivalence, mutants, coverage, timing in both modes at three
corners, clocks, electrical, routing, DRC, the layout-against-netlist
trace, power and IR drop, the die-area goal), the own clock report, clock
route, stage rule, fanout, SLVT, floorplan, scan shift and four-state reset
checks, and the view check. Nothing is listed in `signoff/pending`.

What is open or unchecked, with the reasons in the run records
(`runs/020_release.rst`, section 6): the margins are thin (setup +2.6 ps
at SS, hold +2.5 ps at FF, worst slew 0.8 ps under its limit); the
routed clk registers spread 83.0 ps at SS (390.2 to 473.2 ps), above the
60 ps that the clock design aimed at, although sign-off's port-register
window and every path pass with it; the SRAM
figures rest on a typical-only view; the three surviving mutants are
argued equivalent by simulation traces, not proved; the timing views have
not been read by a top-level run, and the two-instance placement rules of
the integration notes have not been routed; the closing ECO stops once on
an unreachable scan-enable pin and recovers by routing that net again, and
its router's markers are not found by sign-off's routing check. Each run is
listed in `runs/runs.rst`.

## Hand-off

`make signoff` writes the hand-off views under `build/views` (none of them
committed): the GDS with fill, the abstract LEF, Liberty timing views at SS
and FF (setup and hold), the netlist with and without physical cells, the
SPEF of the extraction, the SDC of both modes as sign-off reads them, and
the SLVT, stage and fanout reports. `doc/integration.rst` is the
integration datasheet: outline, pins, blockages, power grid and IR budget,
clocks and insertion delay, resets, port budgets, timing views, scan, the
two-instance rules, the SRAM model and what is not signed off.

To rebuild release 1.0 from a clean checkout at the release commit, with
the tools below installed and `build/` empty (or a link to an empty
folder): `make signoff` (3 h 21 min in run 020, at 8 threads and 14 for routing), then
`make views-check` and `signoff run signoff/nsp.toml --release`. At the
flow's fixed thread counts the placed database repeats bit for bit (runs
012, 017 and 020), so does the clock tree stage's (runs 017 and 020), and
detailed routing repeats its violation counts; the closing ECO's figures differed by fractions of a picosecond
between runs 019 and 020 (`runs/020_release.rst`, section 2).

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
passed (exit 0) with an empty HOME at commit `23d5161` (release 1.0) in
10 minutes 1 second, with no flow run beside it.

`make signoff` builds every stage from synthesis to GDS under `build/flow`
(run 020 took 3 hours 21 minutes from an empty folder to the end of
sign-off, 26 minutes of it in detailed routing and 41 in the fill stage
with the closing ECO),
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
