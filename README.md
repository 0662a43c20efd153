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
Run 009 (`runs/009_full_flow.rst`) took it from an empty build folder
through synthesis, placement, the clock tree, global and detailed routing,
a closing ECO, fill and GDS, and then through `make signoff`: the full
`signoff run` in both modes at the slow, typical and fast corners, with
`--record`, beside the project's own checks. Every check reached a
verdict. The closing ECO that stands swaps the cells of failing paths to
their SLVT twins without touching a wire; it took setup at SS from
-109.5 ps (682 endpoints, TNS -15.07 ns, run 008) to -92.0 ps (68
endpoints, TNS -2.37 ns). The full ECO, which also mends hold, the port
registers, slew and the scan inputs, was stopped in its detailed routing.

Since run 009 the wire estimates were fitted to run 009's extraction
(`scripts/calibrate_rc.py`, run 010), repair takes every failing endpoint,
and the full ECO runs inside the detailed-route stage. Run 011
(`runs/011_full_flow.rst`) with these changes reached global route at WNS
-21.4 ps and TNS -0.086 ns (run 009: -131.4 ps and -33.6 ns) with no
overflow, and detailed routing ran to its end with no violation. Its ECO
routed to no violation too, but the router's second pass rerouted every
net and the ECO's own extraction read setup -70.8 ps and hold -37.5 ps.
Run 011 has no sign-off figure, so the table and `signoff/pending` still
carry run 009's. The hand-off views of run 009 (`make views`, `doc/integration.rst`)
pass their own check at SS and FF (`make views-check`, `runs/views_009.rst`).

The table below compares the targets with the measured figures of run
009: the RTL of commit `b4d9f4e` with the flow of commit `5d6f5ee` (the
stages to detailed routing as of commit `3bc6853`, which they repeat to
the figure), and the `signoff run signoff/nsp.toml --record` of that
layout in `make signoff`, whose verdict is `SIGNOFF OPEN nsp: 24 passed; open: routing, slack,
clocks, electrical`, each open check on its pending row. It wrote
`runs/signoff.csv`. Bench, mutant and coverage figures are those of the
same run.

| target | limit | measured (run 009) | state |
|---|---|---|---|
| throughput, cycles a subband (bench `workload`) | at most 10,000 | 8,691 | met |
| bench runs on RTL (`signoff` bench) | all pass | 14 of 14 items | met |
| bench on the final netlist (`signoff` gatesim) | all pass, four starts | 20 of 20 items | met |
| final netlist against the RTL (`signoff` equiv, rtl) | equivalent | pass, with `scan_en` and `test_mode` at 0 | met |
| mutants caught, all / control | 85% / 70% | 96.7% / 90.0% (29 of 30, 18 of 20), 3 survivors listed in the run | met |
| line / branch coverage | 90% / 90% | 99.3% / 98.9% (1,813 of 1,826 lines, 982 of 993 branches) | met |
| setup at SS, final layout | no violation | WNS -92.0 ps, TNS -2.37 ns, 68 of 25,901 endpoints; one output -8.3 ps | open |
| hold at SS, TT and FF, both modes | no violation | func FF -7.2 ps (6 SRAM write-data pins); shift -90.8 ps at SS (`rst_n` to the core reset synchronizer) | open |
| port registers near the clk mean | 47.05 ps (5% of the period) | 113.9 ps at SS, 13 of 292 over | open |
| SRAM clock lead on the clk mean (own clock report) | 40 to 80 ps | 50.5 to 109.0 ps | open |
| reg_clk balanced to clk (own clock report) | under 30 ps | reg_clk mean 35.0 ps after the clk mean | open |
| slew and capacitance (`signoff` electrical) | Liberty and SDC limits | 95 pins over 320 ps at SS, one pin 23.11 fF against 23.04 fF; 4 scan inputs without a buffer | open |
| detailed routing (`signoff` routing) | no violation | 1 M3 spacing violation (42,578 after the first iteration) | open |
| DRC (`signoff` drc) | clean | pass on the 89 of 442 windows that the deck ran on; 46,778 markers in 18 rules that the command does not judge (stock blocks break them too); SRAMs taken as their LEF pins | met, as judged by the command |
| layout against netlist (`signoff` lvs) | matched | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | met |
| power and static IR drop | at most 2% per rail, 3 mW in each SRAM | 75.0 mW at TT on the workload; drop VDD 0.90% (6.27 mV), VSS 0.78% (5.47 mV) | met |
| scan shift at 200 MHz, full scan | 16 chains, one domain each | 15 clk chains of 787 to 788 and one reg_clk chain of 157; `SCAN SHIFT PASS` on the final layout | met |
| four-state reset simulation | no unknown control output | `RESET XSIM PASS` | met |
| SLVT share | at most 32% | 6.6% of cells (3.5% before the swap) | met |
| stage rule, lanes and scalar unit | at least 612 ps | no group below 612 ps; 6 groups miss setup on the routed block (44 in run 008) | open |
| fanout after cloning | at most 24 loads | 24 at most | met |
| floorplan check on the routed block | outline, macros, pins, chains, layers | `FLOORPLAN PASS` | met |
| outline | 3:2 at 54%; die area at most 41,853.4 um2 (locked goal) | die 250.02 x 167.40 um (41,853.3 um2), core 247.86 x 165.24 um, 53.7% starting utilization, 58.2% final | met |
| routing layers | M1-M7 signal, M8-M9 power | signal on M2 to M7, clock on M5 to M7 with a non-default rule on the trunks | met |
| size | at most 100,000 cells (locked: twice the requirements' estimate of about 50,000) | 79,914 synthesized, 94,553 in the final layout | met |

What is closed: function (RTL against the model on every case, and the
final netlist against the RTL and on the bench), throughput, bench,
mutants, coverage, the layout-against-netlist trace, power and IR drop,
the floorplan check, the four-state reset simulation and the scan shift
simulation on the final layout. What is open: setup, hold, port skew and
slew, through the clock tree on routed wires and the full ECO that has
not routed; one routing violation; the own clock report and the stage
rule on the routed block. Each open item stands with its figure and cause
in `signoff/pending`, and each run in `runs/runs.rst`. Known weaknesses of
the flow are listed in the run records, the latest in
`runs/009_full_flow.rst`, section 8.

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
the content of its inputs changes; `droute` ends with the full ECO,
`flow/eco.tcl`, in the router's session), `make eco-trial` (the full ECO
on a copy of the global route, with estimated wires and no routing),
`make eco-route-trial` (the ECO steps that `ECO_STEPS` names on a copy of a
detailed route, in a fresh session), `make flow-checks` (reports on the
placed block), `make final-checks` (the same on the routed block),
`make check-clock-route` (clock nets of the global route against their
Steiner length), `make views`, `make views-check`, and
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
