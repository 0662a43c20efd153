# Seamount-NSP

Seamount-NSP is the null-space projection precoder of a subband-full-duplex
massive-MIMO radio unit. For each subband it takes the coupling matrix from 64
transmit antennas into 8 receive directions and the channels of 8 downlink
users, finds the coupling's null space by Householder QR, projects the user
channels into it, computes regularized zero-forcing weights and maps them back
to 64 antennas. It is one flat ASAP7 block, `nsp`, at 1.0625 GHz with seven
64x256 SRAMs.

![Placement of run 003](doc/images/layout_place.png)

*Placement of the full design (cells blue, SRAMs red), run 003 at RTL commit `b4d9f4e`.*

## Status

The design is **not signed off**. The RTL is complete and matches the
bit-exact model; the bench, mutant and coverage checks pass. The layout has
been carried through placement only, and placed timing misses the clock.
No routed layout, GDS or full `signoff run` exists yet.

The table below compares the targets with the latest measured figures. Unless a
row says otherwise, figures come from run 003 (`runs/003_placement.rst`), which placed
the RTL of commit `b4d9f4e` with the flow of commit `a416a55`; bench, mutant
and coverage figures come from `signoff --only` runs on the same RTL.

| target | limit | measured | state |
|---|---|---|---|
| throughput, cycles a subband (bench `workload`) | at most 10,000 | 8,691 | met |
| bench runs on RTL (`signoff --only bench`) | all pass | 10 of 10 | met |
| mutants caught, all / control | 85% / 70% | 96.7% / 90.0% | met |
| line / branch coverage | 90% / 90% | 99.3% / 98.9% | met |
| setup at SS, clk 941 ps, placed, ideal clock | WNS about -47 ps or better | WNS -77.3 ps, TNS -22.9 ns, 536 endpoints, before `repair_timing` | open |
| setup at SS after the clock tree and repair | no violation | WNS -0.5 ps, one endpoint, estimated wires (run 004) | open |
| hold at FF | no violation | +8.7 ps after the tree on estimated wires (run 004); not routed | open |
| reg_clk 1,882 ps, synchronous | timed | in constraints, not yet closed | open |
| port budgets (420 / 470 / 1,030 ps) | per limits | `signoff --early`: sdc, constrained and exceptions pass | met in constraints |
| scan shift at 200 MHz, full scan | 16 chains in one domain each | 16 chains (15 clk of 787-788, one reg_clk of 157) in run 003; shift simulation passed on the run 002 layout | met |
| SLVT share | at most 32% | 0.0% (LVT only before `repair_timing`) | met so far |
| outline | 3:2 at 54% | 247.86 x 165.24 um core, 53.5% at first synthesis | met |
| routing layers | M1-M7 signal, M8-M9 power | set in the flow; not routed | open |
| static IR drop | at most 2% per rail | not run | open |
| stage rule, lanes and scalar unit | at least 612 ps | 19 register groups below 612 ps, 44 not closing | open |
| fanout after cloning | at most 24 loads | 24 at most in run 003 | met at placement |
| size | about 50,000 placed cells (estimate) | 79,914 synthesized | planned size corrected |

What is closed: function (RTL against the model on every case), throughput,
bench, mutants, coverage, the four-state reset simulation and the scan shift
simulation. What is open: timing closure at placement, clock tree, routing,
GDS, IR drop, DRC and LVS, the hand-off views and a full sign-off run. The
open items and their figures are listed in `signoff/pending` and in
`runs/runs.rst`.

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

The test command, which CI runs, is

    make test

It runs the model tests, checks that the committed vectors are current, runs
the unit tests, runs `signoff run signoff/nsp.toml --only lock,design,bench,mutants`,
synthesizes and places the design through global placement with the flow's
own checks, and runs `signoff run --early` on the placed database.

A clean run of `make test` takes about 45 minutes on 8 threads, most of it
synthesis and global placement; the aim of 20 minutes is not met yet.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`
(flow stages, each saved under `build/flow`), `make flow-checks` (stage,
fanout, SLVT and floorplan reports), `make -f scripts/checks.mk reset-xsim
scan-shift`, and `make signoff` (every stage and the full sign-off run).
`build/` may be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; `rtl/model/` holds simulation models of the SRAM and the clock gate |
| `tb/` | the self-checking top-level testbench |
| `model/` | bit-exact Python model, floating-point reference, schedule and vector generator |
| `tests/` | unit benches, vector cases (`tests/cases/`, generated by `model/gen_vectors.py`) and bad inputs of the own checks |
| `flow/` | constraints by mode and the flow's configuration and hooks |
| `scripts/` | own reports and simulations |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface datasheet, review table |
| `runs/` | run table and run records |
