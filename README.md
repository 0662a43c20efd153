# Seamount-NSP

Seamount-NSP is the null-space projection precoder of a subband-full-duplex
massive-MIMO radio unit. For each subband it takes the coupling matrix from 64
transmit antennas into 8 receive directions and the channels of 8 downlink
users, finds the coupling's null space by Householder QR, projects the user
channels into it, computes regularized zero-forcing weights and maps them back
to 64 antennas. It is one flat ASAP7 block, `nsp`, at 1.0625 GHz with seven
64x256 SRAMs.

![Routed layout of run 021](doc/images/layout_route.png)

*The routed block of run 021 (RTL commit `b4d9f4e`, `make signoff` at commit `226571c` from an empty build folder): SRAMs red, M2 green, M3 ochre, M4 cyan, M5 pink, M6 violet, M7 orange; made by `make flow-picture` from `6_final.odb`.*

## Status

Two releases of the block are **signed off**, 1.0.1 and 1.1, at their
release commits (see Hand-off for rebuilding them). **Release 1.2**, which
stops each SRAM's clock between accesses to meet a workload power of at
most 60 mW in both outlines, is **open**: its RTL and flow are at commit
`0695a8c`, and the two release builds from empty folders at that commit
(runs 048 and 049) had not ended when this was written. On the same commit,
taken through the closing ECO and sign-off from the detailed routes of runs
040 and 041 (`runs/046_release_12_trial.rst`), the derivative (run 047)
ended `SIGNOFF PASS nsp-small: 28 passed` at **57.19 mW**, with every own
script passing. The base (run 046) met the power goal (57.02 mW) but
ended `SIGNOFF FAIL nsp: 27 passed; failed: clocks`: three flip-flops of
``lanes[0]`` see 111.8 ps of clock slew at TT (limit 60 ps), behind a
gated tree root that global route took 135.1 um around against its
57.3 um Steiner length (the own clock route check fails on it too), and
the own clock report finds two SRAMs 29.4 and 29.5 ps ahead of the clk
mean (window 40 to 80 ps) with the clk registers spread over 117.5 ps.
The base outline is therefore not closed at `0695a8c`, and its build from
empty (run 048) was stopped. The two SRAM leads came from the closing
ECO's SRAM step, which had moved two SRAM gates 163 um apart onto one tree
net; at `051dbde` the step delays at the gate's input in smaller steps and
moves a gate only to a near net, and on run 040's route (run 050,
`runs/050_eco_sram_trial.rst`) it left every lead at 52.8 to 70.6 ps and
the routed hold round at 64 nets instead of 2,883, with hold +3.28 ps at
FF and setup +0.60 ps at SS. The clock slew at the three `lanes[0]`
flip-flops stayed at 111.8 ps there. With the ECO's clock repeaters bound
at 90 ps instead of 250 (run 051, `runs/051_eco_repeat_trial.rst`, now the
flow's setting) it fell to 43.0 ps, and sign-off's clocks, slack and
electrical checks passed on that trial (setup +1.12 ps, hold +2.86 ps);
the other checks were not run on it. The clock route detour of the global
route, 0.5 um over the own check's bound, is still open for the base, and
the derivative has not been run with the two ECO changes of `051dbde` and
`912fcc7` (its signed-off run 049 used those of `0695a8c`). Release 1.2 needs both outlines built again from
empty at one commit once the base closes. `make signoff` at the head of
this repository builds release 1.2's base outline.

The workload power at TT before and after, by part, from the sign-off
power tables of run 033 (release 1.1) and run 047 (`make power-groups`):

| part | release 1.1 (run 033) | release 1.2, derivative (run 047) |
|---|---|---|
| SRAM budget, 7 x 3.0 mW (added by `signoff`) | 21.00 mW | 21.00 mW |
| SRAM views (clock edges, leakage) | 21.02 mW | 3.45 mW |
| sequencer | 5.52 mW | 5.55 mW |
| lanes 0 to 3 | 16.73 mW | 16.65 mW |
| clk tree and trees behind clock gates | 7.52 mW | 7.42 mW |
| memory wrappers, Gram scratch, other units | 3.11 mW | 3.12 mW |
| total (`power_mw`) | 74.90 mW | 57.19 mW |

The SRAM views lost 17.57 mW, as the access counts predicted (17.56 mW,
`runs/035_power_breakdown.rst`). With the clocks running and no subband in
flight, run 047's netlist takes 28.71 mW (7.71 mW without the SRAM
budget; `make idle-power`, an own OpenSTA run, not a sign-off check), so
at 24 subbands in each 0.5 ms slot (196.6 us of work) the slot average is
39.9 mW.

The table below gives releases 1.0.1 and 1.1, which are signed off.

* **Release 1.1**, a derivative in a smaller outline for the front end that
  carries two instances: die 226.692 x 152.28 um (34,520.7 um2, 17.5%
  under release 1.0, against the goal of at most 34,600 um2). One
  `make NSP_VARIANT=small signoff` from an empty build folder (run 033,
  `runs/033_small_signoff.rst`, commit `b55d746`) built every stage in
  2 h 27 min and ended `SIGNOFF PASS nsp-small: 28 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults, record`; every own script
  passed on its final database, and `make NSP_VARIANT=small views-check`
  passed on its views. Its `--record` wrote the `nsp-small` rows of
  `runs/signoff.csv` (committed in `1d6f4d3`, beside release 1.0's `nsp`
  rows), and `signoff run signoff/nsp.toml -D variant=small -D suffix=-small
  -D flow=build/flow-small --release` at commit `1d6f4d3` on the same build
  ended `SIGNOFF PASS nsp-small: 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults`, its record check finding all 16
  recorded figures within 2%. This is release 1.1, named after release
  1.0.1.
* **Release 1.0.1**, the base outline: die 250.02 x 167.40 um (41,853.3
  um2). One `make signoff` at commit `226571c`, from an empty build folder
  (run 021, `runs/021_release_101.rst`), built every stage in 3 h 4 min
  and ended `SIGNOFF PASS nsp: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record`; every own script passed, and `make
  views-check` passed on its views. `signoff run signoff/nsp.toml
  --release` at commit `46b66be` ended `SIGNOFF PASS nsp: 29 passed`, its
  record check finding all 16 recorded figures within 2%.

The RTL of both is frozen at commit `b4d9f4e`; they share the netlist of
one synthesis and differ from the floorplan on. The table below gives the
figures of both sign-off runs and of the own checks that the same `make
signoff` ran on each final database. Figures that rest on the SRAM's
typical-only view are marked as estimates.

| target | limit | release 1.0.1 (run 021, commit `226571c`) | release 1.1 (run 033, commit `b55d746`) | state |
|---|---|---|---|---|
| throughput, cycles a subband (bench `workload`) | at most 10,000 | 8,691 | 8,691 | met |
| bench runs on RTL (`signoff` bench) | all pass | 14 of 14 items | 14 of 14 items | met |
| bench on the final netlist (`signoff` gatesim) | all pass, four starts | 20 of 20 items | 20 of 20 items | met |
| final netlist against the RTL (`signoff` equiv, rtl) | equivalent | pass, with `scan_en` and `test_mode` at 0 | pass, with `scan_en` and `test_mode` at 0 | met |
| mutants caught, all / control | 85% / 70% | 96.7% / 90.0% (29 of 30, 18 of 20); survivor 17 proved equivalent at its unit, 90 and 101 killed by unit benches | 96.7% / 90.0%, the same three survivors | met |
| line / branch coverage | 90% / 90% | 99.3% / 98.9% | 99.3% / 98.9% | met |
| setup at SS, TT and FF, both modes | no violation | met; +2.66 ps at SS (func), +151.3 ps at TT, +219.0 ps at FF | met; +2.92 ps at SS (func), +176.4 ps at TT, +229.9 ps at FF | met (paths through the SRAMs: estimate) |
| hold at SS, TT and FF, both modes | no violation | met; +6.4 ps at SS, +8.9 ps at TT, +2.92 ps at FF | met; +7.5 ps at SS, +6.7 ps at TT, +3.24 ps at FF | met (paths through the SRAMs: estimate) |
| port registers near the clk mean | 47.05 ps (5% of the period) | 24.5 ps at SS, 20.7 ps at TT, 22.2 ps at FF; 0 of 292 over | 18.6 ps at SS, 13.0 ps at TT, 14.9 ps at FF; 0 of 291 over | met |
| clock slew (`signoff` clocks) | 60 ps | 50.1 ps at TT | 52.0 ps at TT | met |
| SRAM clock lead on the clk mean (own clock report) | 40 to 80 ps | 49.1 to 71.4 ps | 51.1 to 74.4 ps | met (estimate: the SRAM view is typical only) |
| reg_clk balanced to clk (own clock report) | under 30 ps | reg_clk mean 0.1 ps after the clk mean | reg_clk mean 7.4 ps after the clk mean | met |
| slew and capacitance (`signoff` electrical) | Liberty and SDC limits | worst slew 319.1 ps at SS (limit 320); capacitance 14.0 fF (limit 23.0); every port buffered | worst slew 295.8 ps at FF, 288.3 ps at SS; capacitance 14.95 fF; every port buffered | met |
| detailed routing (`signoff` routing) | no violation | 0 violations, 0 opens, 0 shorts; 885,564 um of wire | 0 violations, 0 opens, 0 shorts; 833,821 um of wire | met |
| DRC (`signoff` drc) | clean | pass: the deck ran 258 rules, and the GDS holds every wire, via, pin and cell of the database; SRAMs taken as their LEF pins | pass, 258 rules, the same judgement | met, as judged by the command |
| layout against netlist (`signoff` lvs) | matched | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | pass (traced) | met |
| power and static IR drop | at most 2% per rail, 3 mW in each SRAM | 74.57 mW at TT on the workload; drop VDD 0.86% (6.0 mV), VSS 0.78% (5.47 mV) | 74.90 mW; drop VDD 0.94% (6.55 mV), VSS 1.08% (7.59 mV) | met (estimate: the SRAM views are typical only) |
| scan shift at 200 MHz, full scan | 16 chains, one domain each | 15 clk chains of 787 to 788 and one reg_clk chain of 157; `SCAN SHIFT PASS` on the final layout | the same chains; `SCAN SHIFT PASS` | met |
| four-state reset simulation | no unknown control output | `RESET XSIM PASS` | `RESET XSIM PASS` | met |
| SLVT share | at most 32% | 2.6% of cells | 1.6% of cells | met |
| stage rule, lanes and scalar unit | at least 612 ps | `STAGE PASS` | `STAGE PASS` | met |
| fanout after cloning | at most 24 loads | `FANOUT PASS` | `FANOUT PASS` | met |
| floorplan check on the routed block | outline, macros, pins, chains, layers | `FLOORPLAN PASS` | `FLOORPLAN PASS` (its own plan) | met |
| clock nets of the global route against their Steiner length (`make check-clock-route`) | at most twice plus 20 um | `CLOCK ROUTE PASS` (run 021's global route) | `CLOCK ROUTE PASS` (run 033's global route) | met |
| hand-off timing views against the block (`make views-check`) | within 2 ps better, 8 ps worse | `VIEWS PASS`, `VIEW PASS SS`, `VIEW PASS FF`; at most 0.5 ps better, 0.1 ps worse | `VIEWS PASS`, `VIEW PASS SS`, `VIEW PASS FF`; at most 0.4 ps better, 0.0 ps worse | met |
| outline | 3:2; 54% at the start (1.0), 65% (1.1); die at most 41,853.4 um2 (locked) and 34,600 um2 (1.1) | die 250.02 x 167.40 um (41,853.3 um2), core 247.86 x 165.24 um | die 226.692 x 152.28 um (34,520.7 um2, goal at most 34,600), core 224.532 x 150.12 um, 65% at the start | met |
| routing layers | M1-M7 signal, M8-M9 power | signal on M2 to M7, clock on M5 to M7 | signal on M2 to M7 | met |
| size | at most 100,000 cells (locked: twice the requirements' estimate of about 50,000) | 79,907 synthesized (`signoff` size) | 79,907 synthesized | met |
| clk register spread, routed, at SS (aim, not a bar) | 60 ps | 83.0 ps (390.2 to 473.2 ps) | 87.7 ps (358.7 to 446.4 ps, mean 405.7 ps against 433.8 ps) | aim missed; insertion delay lower in 1.1 |

What is closed, for both releases: every check of `signoff` (function,
bench, gate-level simulation, equivalence, mutants, coverage, timing in
both modes at three corners, clocks, electrical, routing, DRC, the
layout-against-netlist trace, power and IR drop, the die-area goals), the
own clock report, clock route, stage rule, fanout, SLVT, floorplan, scan
shift and four-state reset checks, and the view check. For release 1.0.1
also the mutant proofs and tests, the reading of the ECO router's markers,
and the two-instance top; for release 1.1 the two-instance top on its
views (`runs/top2_033.rst`: routed without violations, setup and hold met
at SS and FF, `make top2-bad` failing its three bad inputs). Nothing is
listed in `signoff/pending`.

What is open or unchecked, with the reasons in the run records:

* The margins are thin in both: setup +2.66 ps (1.0.1) and +2.92 ps (1.1)
  at SS, hold +2.92 ps and +3.24 ps at FF; release 1.0.1's worst slew is
  0.9 ps under its limit.
* The routed clk registers spread 83.0 ps (1.0.1) and 87.7 ps (1.1) at
  SS, above the 60 ps that the clock design aims at, although sign-off's
  port-register window and every path pass with it. Release 1.1's
  insertion delay is lower (mean 405.7 against 433.8 ps), as aimed.
* The SRAM figures rest on a typical-only view.
* Mutants 90 and 101 are killed only by unit benches, and why the
  top-level testbench cannot see them rests on simulation traces.
* The closing ECO still stops once on DRT-1231 at one scan-enable pin and
  recovers in release 1.0.1 (run 033's ECO log has no DRT-1231), and its
  router's report keeps that first call's markers; its routed hold round does not repeat to the picosecond
  (+2.83 to +2.92 ps in two builds of release 1.0.1), and global route's
  database differs between builds in one stored list (its guides do not).
  Release 1.1's routed databases were equal in runs 031 and 033, and its
  ECO log equal in runs 033 and 034; two release 1.1 builds at one commit
  were not compared stage by stage.
* Run 033's checkout moved from `db69be0` to `b55d746` while its placement
  ran; the two commits differ only in the closing ECO's files, and every
  stage stamp but the ECO's is equal at both (`runs/033_small_signoff.rst`,
  section 1).
* Release 1.1's tree-stage steps: the leaf relocation's second pass had
  never been seen to move anything in a flow run, `flow/floorplan_small.tcl`
  repeated the pin code of `flow/floorplan.tcl`, and the ECO's SRAM branch
  repeated the port step's clock-pin move. All three are changed for
  release 1.2 (the second pass taken out after a constructed block showed
  it undoing the hand-off, one placement procedure, one clock-input move);
  releases 1.0.1 and 1.1 keep them as they were built.
* The two-instance tops were timed in the functional mode only, without
  DRC, LVS or IR drop of the top.

Open in release 1.2, besides the release builds themselves:

* The derivative's setup margin on the trial route (run 047) is +0.26 ps
  at SS, and its hold margin +2.06 ps at FF.
* The sequencer's 1,381 flip-flops all run on the free clock (2.9 mW, and
  about 1.7 mW in their leaf buffers); a gate on its rarely written
  registers could save an estimated 2 to 3 mW and was not made, because
  the SRAM gates alone meet the goal (`runs/035_power_breakdown.rst`).
* The idle power rests on an own gate-level run (`make idle-power`), in
  which 2% of the pins took no activity from the idle trace; an own
  workload activity of the final netlist could not be made, because
  Verilator 5.046 stopped with an internal error when the netlist was
  traced under the locked testbench, so the own tool was compared with
  sign-off only on sign-off's workload activity (74.45 against 74.57 mW).
* The memory clock bench's `--bench` mode (the check bound into the locked
  testbench, about 3 minutes) is in no make target; its default run is.
  Its own driver repeats about 65 lines of the locked testbench's register
  and stream tasks (found by `duplicates`), because the locked file cannot
  be changed to share them.

Each run is listed in `runs/runs.rst`.

### Release 1.2

Release 1.2 is about power. Run 021's sign-off gave 74.57 mW on the
workload, 42.01 mW of it in the seven SRAMs: 21.0 mW of budget that the
configuration adds, and 21.01 mW from the SRAM view, which charges
1.345 pJ on every clock edge whether or not the SRAM is accessed. In the
workload the SRAMs are accessed in 1.5% to 32.7% of the cycles
(`runs/035_power_breakdown.rst`, `make sram-access`), so each memory
wrapper now clocks its macro through a clock gate of its own, enabled by
the registered request, with `scan_en` as test enable (specification,
sections 4 and 14.6). The wrapper's contract is unchanged, and the locked
testbench, the gate-level simulation and both equivalence checks pass.
The memory clock bench (`tests/unit/sram_clock_tb.sv`) counts each SRAM's
clock edges against its accesses over the 24 subbands of the workload; it
runs in `make unit-test`, and fails on a gate whose enable is tied high
(`make mutant-tests`), which the top-level testbench cannot see.

How it got there:

* Run 036 (tree-stage trials): the wrapper's `ICGx1` drove the SRAM's
  25 fF clock pin with about 325 ps of slew and left the derivative's
  `u_cbuf1` only 28.6 ps ahead of the register mean on the root net. The
  tree stage now sizes the SRAM gates up to `ICGx8DC` (`d96ea44`).
* Runs 040 and 041 (`make signoff` from empty at `d96ea44`) stopped in
  the closing ECO, whose SRAM step looked for a buffer output at each
  SRAM's clock driver (`c177e20`).
* Runs 042 and 043 (the same detailed routes through the corrected ECO)
  failed sign-off's equivalence at `u_cbuf0.u_ram/clk`: a later round of
  the SRAM step had moved a delay buffer below the gate onto the clock
  tree, around the gate. The step now moves the gate's own input
  (`0695a8c`). Run 043's power, with that one SRAM still clocked in every
  cycle, was 59.75 mW.
* Runs 046 and 047 took the same detailed routes through the ECO of
  `0695a8c` and sign-off; run 047 (derivative) passed at 57.19 mW. Runs
  048 and 049 build `0695a8c` from empty folders, each in a clone of its
  own, as the release builds.

The review items of release 1.1 are closed as follows: each release 1.2
build runs in a clone of its own at one named commit; the base build's
ECO log shows the SRAM-move step acting on the base outline (three SRAM
gate inputs moved, FLW-1022) and the `sinks` step finding no flip-flop on
a branch net (FLW-1025); the floorplans share one SRAM and pin placement
(`flow/floorplan_common.tcl`, both reproduced pin for pin) and the ECO one
clock-input move (`move_clock_input`); and the leaf relocation's second
pass, shown on a constructed block to act only against a hand-off that it
then undid, was taken out (`make relocate-selftest`,
`doc/verification.rst`, section 5).

### Release 1.1

![Routed layout of run 033](doc/images/layout_route_small.png)

*The routed derivative of run 033 (`make NSP_VARIANT=small signoff` at
commit `b55d746` from an empty build folder), in the colours of the
picture above; made by `scripts/layout_picture.py` from its `6_final.odb`,
as `make flow-picture` does.*

The derivative is built by `make NSP_VARIANT=small ...` in
`build/flow-small` and judged as `nsp-small` (`signoff/nsp_small.toml`,
whose own goal is a die of at most 34,600 um2 and whose locked limits are
release 1.0's). Its floorplan is its own (specification, section 14.5):
the channel buffers face each other across one channel in the middle of
the south edge that holds the clock root, and `u_hbuf0` stands 15.12 um
above the core's south edge so that traffic passes under it too. The
integration datasheet's section 15 gives its outline, pins, straps,
insertion delay and two-instance rules. How it got there:

* Trials 023 to 026 gave it that floorplan and moved leaf clock buffers
  that the tree builder had left across an SRAM from their registers.
* Run 027 (`make NSP_VARIANT=small signoff` from empty at `ca31f43`)
  missed only the clock slew (158.4 ps on one input-writer leaf); run 028
  copies a clock gate whose registers stand on both sides of an SRAM onto
  the far side before the tree is built; runs 029 and 030 lifted
  `u_hbuf0` off the south edge, after which the clock route check passed.
* Run 031 (`make NSP_VARIANT=small signoff` from empty at `be865c4`) and
  run 032 (the same routed database, signed off) missed two things: the
  own clock report's SRAM lead at `u_hbuf0` (39.3 ps against 40 to 80) and
  the clock slew at one flip-flop that the tree builder had left on a
  branch net (94.2 ps against 60). The closing ECO now moves the clock
  buffer input of an SRAM that leads by less than 45 ps to an earlier tree
  net (`db69be0`), and moves a flip-flop on a branch net to the nearest
  leaf below it (`b55d746`). Run 034 tried both on run 032's detailed
  route, and run 033 built the commit from empty. Release 1.0.1 has
  neither case (SRAM leads of 49 to 105 ps in every round of run 021's
  ECO, and no flip-flop on a branch net in its final database), so
  neither step should change it; release 1.0.1 was not rebuilt at these
  commits to show it.

### Release 1.0.1

Release 1.0.1 has the layout of release 1.0 up to the detailed route, and
a closing ECO whose steps no longer depend on memory addresses. It answers
four questions that release 1.0 left open:

* **Repeatability.** Two builds of one commit parted at the closing ECO,
  which numbered its delay buffers in the order of the pins' Tcl handles,
  that is, of their addresses. The ECO and the tree stage now order by name
  (`226571c`). Two builds from empty folders at that commit (runs 021
  and 022) are equal at every stage up to the detailed route (global
  route's database by its guides, since one internal list of it differs).
  Their ECOs are equal through the steps, the first routing and the hold
  repair, and part in the routing of the routed hold round, which was not
  pinned: hold at FF +2.92 against +2.83 ps, setup equal
  (`runs/repeat_020.rst`).
* **The closing ECO's router markers.** The 169 markers of run 020 (168 in
  run 021) are the first router call's, kept after it stopped on DRT-1231;
  none is in the final database or the GDS (`make eco-markers`,
  `runs/markers_020.rst`).
* **Surviving mutants.** Mutant 17 is proved equivalent at
  `nsp_sequencer` (`make mutant-proofs`), and unit benches kill mutants 90
  and 101 (`make mutant-tests`, `doc/verification.rst`, section 2).
  Sign-off's count still lists the three, because it runs the top-level
  testbench only.
* **The views in a two-instance top.** `make top2` places two instances
  by the integration rules, routes the top's nets to both without
  violations, and meets setup and hold at SS and FF with the views. The
  datasheet was corrected where the trial contradicted it: the channel is
  21.624 um, not 21.6 um, and the 40 ps clock rule counts at the drivers'
  inputs (`runs/top2_020.rst`, `doc/integration.rst`, section 11).

## Hand-off

`make signoff` writes the hand-off views under `build/views` (none of them
committed): the GDS with fill, the abstract LEF, Liberty timing views at SS
and FF (setup and hold), the netlist with and without physical cells, the
SPEF of the extraction, the SDC of both modes as sign-off reads them, and
the SLVT, stage and fanout reports. `doc/integration.rst` is the
integration datasheet: outline, pins, blockages, power grid and IR budget,
clocks and insertion delay, resets, port budgets, timing views, scan, the
two-instance rules, the SRAM model and what is not signed off; its
section 15 gives release 1.1's outline, pins, straps, insertion delay and
two-instance rules. `make NSP_VARIANT=small signoff` writes release 1.1's
views under `build/views-small`.

To rebuild release 1.1, check out its release commit `1d6f4d3` (its
layout's files are those of `b55d746`) in a clean clone and, with the
tools below installed and `build/` empty, run `make NSP_VARIANT=small
signoff` (2 h 27 min in run 033), then `make NSP_VARIANT=small
views-check` and `signoff run signoff/nsp.toml -D variant=small -D
suffix=-small -D flow=build/flow-small --release`. Later commits build
release 1.2, whose RTL and flow differ.

To rebuild release 1.0.1 from a clean checkout at its release commit `46b66be`, with
the tools below installed and `build/` empty (or a link to an empty
folder): `make signoff` (3 h 4 min in run 021, at 8 threads and 14 for
routing), then `make views-check` and `signoff run signoff/nsp.toml
--release`. At the flow's fixed thread counts runs 021 and 022 gave the
same databases up to the detailed route (`make stage-checksums`); the
closing ECO's routed hold round can land a tenth of a picosecond apart
(`runs/repeat_020.rst`).

## Tools

The project needs the installed tools below; nothing else is downloaded.

| tool | use |
|---|---|
| `signoff` | the sign-off command: every check, configured in `signoff/nsp.toml` |
| OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang` | synthesis to layout, ASAP7 platform |
| Verilator 5, Icarus Verilog 13 | bench, unit tests, four-state and scan simulations |
| SymbiYosys with ABC's PDR | the mutant proof (`make mutant-proofs`) |
| KLayout | layout pictures, the GDS side of `make eco-markers` |
| Python 3 with NumPy and pytest | the model and its tests |

## Use

The test command, which CI (`.ci/run`) runs, is

    make test

It runs the model tests, checks that the committed vectors are current, runs
the unit tests (the memory clock bench among them), the mutant proof and the
unit tests on the mutated copies and on the open memory clock gate, and the
four-state reset simulation, runs
`signoff run signoff/nsp.toml --only lock,design,bench,mutants,coverage`, runs
the own report scripts, the leaf relocation fixture and the power breakdown
on their bad inputs, places the design through global
placement with the constraint and floorplan checks, and runs
`signoff run --early` on the placed database. A clean run of `.ci/run` in a
fresh clone passed with an empty HOME at commit `783289b` (release 1.2's
RTL and the flow of runs 050 and 051) in 9 minutes 59 seconds, and at
`21554c7` in 10 minutes 14 seconds; earlier, at commit `40855dc` (release 1.1's
documents) in 9 minutes 28 seconds, and at `b55d746` in 8 minutes 41
seconds (at `61e7d97`, release 1.0.1: 7 minutes 31 seconds). The project's CI failed once, at `7fe0e83`, with
make's "write error: stdout" after 358 s; the disk that the build folders
share was then found 100% used, most likely the cause. The kept trial
folders were cleared, with no change to the code.

`make signoff` builds every stage from synthesis to GDS under `build/flow`
(run 021 took 3 hours 4 minutes from an empty folder to the end of
sign-off, 27 minutes of it in detailed routing and 34 in the fill stage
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
`make flow-picture FLOW_PICTURE_DB=... FLOW_PICTURE_WIRES=1`,
`make stage-checksums` (every stage's database, the guides and the GDS),
`make repeat-stage REPEAT_STAGE=grt` or `eco` (one stage twice from the
same inputs, compared), `make eco-markers` and `eco-markers-fail` (the
closing ECO router's markers on a final database), `make mutant-proofs`,
`mutant-proofs-fail` and `mutant-tests`, `make relocate-selftest` and
`relocate-selftest-bad` (the leaf relocation on a constructed block),
`make power-groups` (a sign-off power table by unit and kind),
`make sram-access` (each SRAM's accesses in the workload),
`make idle-power POWER_NETLIST=... POWER_SPEF=...` (the power of a final
netlist with the clocks running and no subband in flight, an own run of
OpenSTA, not a sign-off check), and `make top2` and `top2-bad`
(the two-instance top on the views in `build/views`). `NSP_VARIANT=small`
builds, checks and judges the derivative outline in folders of its own
(`build/flow-small`, `build/views-small`, `build/signoff/nsp-small`).
`build/` may be a link to a cache folder.

The block is one flat level, so timing is signed off on it alone and no flat
timing script across levels is needed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; `rtl/model/` holds simulation models of the SRAM and the clock gate |
| `tb/` | the self-checking top-level testbench |
| `model/` | bit-exact Python model, floating-point reference, schedule and vector generator |
| `tests/` | unit benches, the mutant proof (`tests/formal/`), the two-instance top (`tests/top2/`), vector cases (`tests/cases/`, generated by `model/gen_vectors.py`) and bad inputs of the own checks |
| `flow/` | constraints by mode and the flow's configuration and hooks |
| `scripts/` | own reports, simulations and the hand-off view writer |
| `signoff/` | sign-off configuration, its outline variants and the locked limits (pending items, when there are any, in `signoff/pending`) |
| `doc/` | specification, interface datasheet, review table, verification plan |
| `runs/` | run table and run records |
