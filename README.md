# Seamount-NSP

Seamount-NSP is the null-space projection precoder of a subband-full-duplex
massive-MIMO radio unit. For each subband it takes the coupling matrix from 64
transmit antennas into 8 receive directions and the channels of 8 downlink
users, finds the coupling's null space by Householder QR, projects the user
channels into it, computes regularized zero-forcing weights and maps them back
to 64 antennas. It is one flat ASAP7 block, `nsp`, at 1.0625 GHz with seven
64x256 SRAMs.

![Routed layout of run 068](doc/images/layout_route.png)

*The routed base outline of run 068 (`make signoff FLOW_ROUTE_CORES=7`
from an empty build folder, layout files of commit `d456374`): SRAMs red,
M2 green, M3 ochre, M4 cyan, M5 pink, M6 violet, M7 orange; made by `make
flow-picture` from `6_final.odb`.*

## Status

**The RTL of the head is the span unit, and no finished layout of this
repository carries it yet.** The span unit (`nsp_span`, commits
`98c585e`, `977fffa`, `e23a14d` and `1904c28`; specification, sections 6.4
and 7.4) forms the Cholesky factor of M16 without lambda while the Gram
passes run, and decides from it which users fall. In the cases and sweeps
of the specification, section 12, a user along the weak direction of
chained users falls with no all-zero or saturated output
(`r12_chained_users`), and a weak correlated user keeps its weights
(`r12_weak_correlated_users`). The latency (8,562 cycles), the 8,691
cycles a subband and the Cholesky turnaround are unchanged. The RTL has
not changed since `1904c28`, and `make signoff` at the head synthesizes
and lays out the span unit.

The last finished and recorded layouts are runs 068 (base) and 069
(derivative), at the layout files of commit `d456374` with the RTL of
`217abe1` (the pivot thresholds, under Earlier releases below). The RTL of
the head is not that of any recorded layout. Runs 075 and 076 built the
head and were lost with their machine before any result was read. Runs
077 (base) and 078 (derivative) built it again from empty build folders
at `d00d59a` and reached the closing ECO with no global-route overflow
and 0 detailed-route violations (the base's ECO closing hold at +1.83 ps),
but could not reach sign-off within their session, so no layout of the
span unit has a sign-off verdict or a record (`runs/072_span_unit.rst`).

What is open:

* **A strong user that falls costs the other users accuracy (not
  mended).** The block exponents sC (specification, section 7.1) and g
  (section 7.3) are set before the span decisions and count a user that
  falls later. In `r12_strong_dependent_users` user 6 lies in the span of
  users 1 to 3, 5.5 to 15.1 dB above the strongest other user, and falls;
  the other seven users read -24.3, -28.4, -40.7 and -28.3 dB against
  their own RZF precoder (S1 to S4), against -46.5, -48.7, -47.4 and
  -43.5 dB with user 6's channel at zero and rows of -41.7, -45.0, -45.0
  and -41.7 dB. Of the 2,342 combinations of the sweep in which user 6
  falls, 587 miss by up to 17.4 dB. The model tests that hold the case and
  the sweep to the rows are strict expected failures. A mend must keep the
  weights of every input in which no user falls bit for bit and the fixed
  latency, so it cannot change how sC and g are set; it needs the kept
  users' projection or Gram entries formed again at their own exponents
  after the span decisions, which the schedule has no cycles for. It is a
  change of the schedule or of the lane architecture and is not made.
* With user 6's channel at zero, 19 combinations of that sweep miss the
  row of their seven users by up to 1.3 dB.
* A user that shares 70% or more of its power with another user keeps its
  weights beyond the rows: 480 of the 4,320 mixed inputs of
  `model/dependent_sweep.py` read worse than their rows, 174 of them with
  norm errors above 1e-2 (up to 0.087). In the sweep of the weak mixed
  user nine kept users miss their row by up to 1 dB (a strict expected
  failure).
* Users 12 dB or more below the others keep the norm error of their power
  spread: subband E of `r12_dependent_weak_users` reads -40.9 dB and
  1.13e-3, and three copies of a source 12 dB down read up to 1.19e-3
  (strict expected failures). A copy of a source scaled to 0.1, at 0.1 of
  that source, falls at LAMBDA of 0.1 and 1 of the mean eigenvalue, at
  ratios of 3.4 to 28.2, because its diagonal entry of M16 rounds to zero.
* The scan shift simulation (`scripts/scan_shift_sim.py`) runs the kit's
  cell models, which carry no delays, with each flip-flop's output behind
  1 ps. It judges the order and length of each chain, not hold in shift,
  which is sign-off's shift mode.
* The SRAM figures rest on a typical-only view.
* Listed, not done: a clock gate on the sequencer's rarely written
  registers (estimated 2 to 3 mW, `runs/035_power_breakdown.rst`), and an
  own workload activity of the final netlist (Verilator 5.046 stopped with
  an internal error). The base's clock-route detour of run 046 was never
  explained.

Each run is listed in `runs/runs.rst`.

## Earlier releases

### Pivot thresholds (runs 068 and 069)

Run 068 (base) ended `SIGNOFF PASS nsp: 28 passed` at 57.50 mW and run
069 (derivative) `SIGNOFF PASS nsp-small: 28 passed` at 58.23 mW, both
`make signoff` from empty build folders, with every own script passing on
the final databases. Their layout files are those of commit `d456374`:
the RTL, the model and every flow stage up to the detailed route are those
of `217abe1`, and the closing ECO is that of `d456374`
(`runs/067_dependent_users.rst`). On their builds, at `d456374`, `signoff
run --release` ended `SIGNOFF PASS nsp: 29 passed` and `SIGNOFF PASS
nsp-small: 29 passed` (all 16 recorded figures within 2% each), and `make
views-check` ended `VIEWS PASS`, `VIEW PASS SS` and `VIEW PASS FF` for
both outlines.

The pivot thresholds give a user that lies in the span of the earlier
users zero weights up to a cap. With them a user along the weak direction
of chained users gets all-zero or saturated weights
(`r12_chained_users`), and a weak correlated user after a weak earlier
user is dropped (`r12_weak_correlated_users`); the span unit mends both.

The table gives the targets against run 068 (base) and run 069
(derivative), both at the layout files of commit `d456374` (RTL of
`217abe1`), from empty build folders. Figures that rest on the SRAM's
typical-only view are marked as estimates.

| target | limit | base, run 068 | derivative, run 069 | state |
|---|---|---|---|---|
| throughput, cycles a subband (bench `workload`) | at most 10,000 | 8,691 | 8,691 | met |
| bench runs on RTL (`signoff` bench), dependent-user cases included | all pass | 14 of 14 items | 14 of 14 items | met |
| bench on the final netlist (`signoff` gatesim) | all pass, four starts | 20 of 20 items | 20 of 20 items | met |
| final netlist against the RTL (`signoff` equiv, rtl) | equivalent | pass | pass | met |
| mutants caught, all / control | 85% / 70% | 96.7% / 90.0%; survivors 17, 90 and 101, settled at their units (`make mutant-proofs`, `mutant-tests`) | 96.7% / 90.0% | met |
| line / branch coverage | 90% / 90% | 99.3% / 99.0% | 99.3% / 99.0% | met |
| setup at SS, TT and FF, both modes | no violation | +0.81 ps at SS, +166.0 ps at TT, +217.7 ps at FF | +0.53 ps at SS, +140.2 ps at TT, +197.5 ps at FF | met (paths through the SRAMs: estimate) |
| hold at SS, TT and FF, both modes | no violation | +4.47 ps at SS, +2.98 ps at TT, +2.29 ps at FF | +14.2 ps at SS, +6.37 ps at TT, +3.04 ps at FF | met (estimate as above) |
| port registers near the clk mean | 47.05 ps | 22.0 ps at SS; 0 of 291 over | 21.6 ps at SS; 0 of 292 over | met |
| clock slew (`signoff` clocks) | 60 ps at TT | 43.4 ps | 40.7 ps | met |
| slew and capacitance (`signoff` electrical) | 320 ps, Liberty capacitance | worst slew 300.7 ps at SS, 294.9 ps at TT, 292.9 ps at FF; capacitance 17.49 fF (limit 23.04) | worst slew 280.2 ps at SS, 256.0 ps at FF; capacitance 14.34 fF | met |
| SRAM clock lead on the clk mean (own clock report) | 40 to 80 ps | 44.8 to 68.4 ps | 46.7 to 71.5 ps | met (estimate) |
| reg_clk balanced to clk (own clock report) | under 30 ps | 14.2 ps after the clk mean | 16.3 ps before the clk mean | met |
| detailed routing (`signoff` routing) | no violation | 0 violations, opens and shorts; 902,832 um | 0 violations, opens and shorts; 853,926 um | met |
| DRC (`signoff` drc) | clean | pass, 258 rules | pass, 258 rules | met, as judged by the command |
| layout against netlist (`signoff` lvs) | matched | pass (traced; the kit has no LVS deck) | pass (traced) | met |
| workload power at TT (`signoff` power, goal) | at most 60 mW | 57.50 mW | 58.23 mW | met (estimate: SRAM views typical only) |
| static IR drop | at most 2% per rail | VDD 0.81%, VSS 0.68% | VDD 0.81%, VSS 0.85% | met (estimate) |
| scan shift, 16 chains | `SCAN SHIFT PASS` | pass | pass | met |
| four-state reset simulation | no unknown output | `RESET XSIM PASS` | `RESET XSIM PASS` | met |
| stage rule, fanout, SLVT share, floorplan | own checks | pass; SLVT 2.6% of cells | pass; SLVT 3.4% of cells | met |
| clock nets of the global route (`make check-clock-route`) | at most twice the Steiner length plus 20 um | pass | pass | met |
| hand-off views against the block (`make views-check`) | 2 ps better, 8 ps worse | `VIEWS PASS`, `VIEW PASS SS`, `VIEW PASS FF` | `VIEWS PASS`, `VIEW PASS SS`, `VIEW PASS FF` | met |
| release bars (`signoff run --release`) | every bar, records within 2% | `SIGNOFF PASS nsp: 29 passed`, record 16 of 16 | `SIGNOFF PASS nsp-small: 29 passed`, record 16 of 16 | met |
| outline | die at most 41,853.4 um2 (base), 34,600 um2 (derivative) | 250.02 x 167.40 um | 226.692 x 152.28 um (34,520.7 um2) | met |
| size | at most 100,000 cells | 81,066 synthesized | 81,066 synthesized | met |
| clk register spread at SS (aim, not a bar) | 60 ps | 105.0 ps (391.7 to 496.7 ps) | 128.0 ps (363.5 to 491.5 ps) | aim missed |

### Release 1.2

Release 1.2 adds the pivot floor and the SRAM clock gating to release
1.1's RTL and is signed off at its release commit `a9db540` (layout files
of `313fc8b`), both outlines: run 056 (base) ended `SIGNOFF PASS nsp: 28
passed` at 56.29 mW and run 057 (derivative) `SIGNOFF PASS nsp-small: 28
passed` at 56.76 mW, built from runs 052 and 053 at `0747ea4`
(`runs/056_eco_split.rst`). At `a9db540`, `signoff run --release` passed
on both builds (29 passed each, all 16 recorded figures within 2%). Its
figures:

| target | limit | base, run 056 | derivative, run 057 | state |
|---|---|---|---|---|
| throughput, cycles a subband (bench `workload`) | at most 10,000 | 8,691 | 8,691 | met |
| bench runs on RTL (`signoff` bench), weak-pivot cases included | all pass | 14 of 14 items | 14 of 14 items | met |
| bench on the final netlist (`signoff` gatesim) | all pass, four starts | 20 of 20 items | 20 of 20 items | met |
| final netlist against the RTL (`signoff` equiv, rtl) | equivalent | pass | pass | met |
| mutants caught, all / control | 85% / 70% | 96.7% / 90.0%; survivors 17, 90 and 101, settled at their units (`make mutant-proofs`, `mutant-tests`) | the same | met |
| line / branch coverage | 90% / 90% | 99.3% / 98.9% | 99.3% / 98.9% | met |
| setup at SS, TT and FF, both modes | no violation | +4.54 ps at SS, +150.5 ps at TT, +200.8 ps at FF | +0.60 ps at SS, +157.7 ps at TT, +209.3 ps at FF | met (paths through the SRAMs: estimate) |
| hold at SS, TT and FF, both modes | no violation | +6.33 ps at SS, +6.11 ps at TT, +2.72 ps at FF | +15.7 ps at SS, +11.3 ps at TT, +4.93 ps at FF | met (estimate as above) |
| port registers near the clk mean | 47.05 ps | 22.9 ps at SS; 0 of 292 over | 24.8 ps at SS; 0 of 292 over | met |
| clock slew (`signoff` clocks) | 60 ps at TT | 44.8 ps | 40.8 ps | met |
| slew and capacitance (`signoff` electrical) | 320 ps, Liberty capacitance | worst slew 287.6 ps at SS, 277.9 ps at FF; capacitance 19.75 fF (limit 23.04) | worst slew 285.7 ps at SS, 260.2 ps at FF; capacitance 14.52 fF | met |
| SRAM clock lead on the clk mean (own clock report) | 40 to 80 ps | 46.3 to 73.2 ps | 45.9 to 65.5 ps | met (estimate) |
| reg_clk balanced to clk (own clock report) | under 30 ps | 13.7 ps after the clk mean | 1.6 ps | met |
| detailed routing (`signoff` routing) | no violation | 0 violations, opens and shorts; 880,808 um | 0 violations, opens and shorts; 824,069 um | met |
| DRC (`signoff` drc) | clean | pass, 258 rules | pass, 258 rules | met, as judged by the command |
| layout against netlist (`signoff` lvs) | matched | pass (traced; the kit has no LVS deck) | pass (traced) | met |
| workload power at TT (`signoff` power, goal) | at most 60 mW | 56.29 mW | 56.76 mW | met (estimate: SRAM views typical only) |
| static IR drop | at most 2% per rail | VDD 0.85%, VSS 0.73% | VDD 0.94%, VSS 0.78% | met (estimate) |
| scan shift, 16 chains | `SCAN SHIFT PASS` | pass | pass | met |
| four-state reset simulation | no unknown output | `RESET XSIM PASS` | `RESET XSIM PASS` | met |
| stage rule, fanout, SLVT share, floorplan | own checks | pass; SLVT 1.6% of cells | pass; SLVT 1.2% of cells | met |
| clock nets of the global route (`make check-clock-route`) | at most twice the Steiner length plus 20 um | pass, 0 of 1,744 | pass, 0 of 1,748 | met |
| hand-off views against the block (`make views-check`) | 2 ps better, 8 ps worse | `VIEWS PASS`, `VIEW PASS SS`, `VIEW PASS FF` | `VIEWS PASS`, `VIEW PASS SS`, `VIEW PASS FF` | met |
| outline | die at most 41,853.4 um2 (base), 34,600 um2 (derivative) | 250.02 x 167.40 um | 226.692 x 152.28 um (34,520.7 um2) | met |
| size | at most 100,000 cells | 79,808 synthesized | 79,808 synthesized | met |
| clk register spread at SS (aim, not a bar) | 60 ps | 99.6 ps | 73.8 ps | aim missed |

Releases 1.0.1 (base outline) and 1.1 (derivative) are signed off with
the RTL of commit `b4d9f4e`, before the SRAM clock gates and the pivot
floor. Their figures:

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
two-instance rules, section 16 release 1.2's power and sign-off state,
section 17 that of the pivot thresholds, and section 18 that of the span
unit. `make NSP_VARIANT=small
signoff` writes the derivative's views
under `build/views-small`.

The head of this repository builds the span unit: run `make signoff
FLOW_ROUTE_CORES=7` and `make NSP_VARIANT=small signoff
FLOW_ROUTE_CORES=7` in two clean clones with `build/` empty, as runs 077
and 078 did side by side (about 7 h 15 min to the closing ECO's fill
stage; more than the 8 h of one session to sign-off). `make views-check` (with `NSP_VARIANT=small` for
the derivative) then checks the views, and `signoff run signoff/nsp.toml
--release` (with `-D variant=small -D suffix=-small -D
flow=build/flow-small` for the derivative) runs the release bars.

The layouts of the pivot thresholds (runs 068 and 069) are built in the
same way at commit `d456374` (3 h 16 min and 2 h 57 min side by side).

Release 1.2's release commit is `a9db540` (its layout's files are those of
`313fc8b`). To repeat its base build (runs 052 and 056), run `make
signoff FLOW_ROUTE_CORES=7` there in a clean clone with `build/` empty,
and `make NSP_VARIANT=small signoff FLOW_ROUTE_CORES=7` for the
derivative (runs 053 and 057). With the two side by side, run 052 reached
its views in about 3 h 5 min. `make views-check` (with `NSP_VARIANT=small`
for the derivative) then checks the views, and `signoff run
signoff/nsp.toml --release` (with `-D variant=small -D suffix=-small -D
flow=build/flow-small` for the derivative) runs the release bars.

To rebuild release 1.1, check out its release commit `1d6f4d3` (its
layout's files are those of `b55d746`) in a clean clone and, with the
tools below installed and `build/` empty, run `make NSP_VARIANT=small
signoff` (2 h 27 min in run 033), then `make NSP_VARIANT=small
views-check` and `signoff run signoff/nsp.toml -D variant=small -D
suffix=-small -D flow=build/flow-small --release`.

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
fresh clone passed with an empty HOME at commit `09bae98` (runs 067 to
069's documents) in 8 minutes 33 seconds; at `d456374` (the layout
files of runs 068 and 069) in 10 minutes 43 seconds, beside their closing
ECOs; at `ba1676e` in 9 minutes 34 seconds, beside a release run; at
`ce04951` in 8 minutes 51 seconds, beside the ECO of run 060; at
`538ee04` in 11 minutes 57 seconds, at `a9db540` (release 1.2) in 15 minutes 20 seconds, beside
two release runs; at `75e613f` in 13
minutes 37 seconds, at `4cdfad3` (the flow of
runs 054 and 055) in 13 minutes 10 seconds, beside two sign-off runs, and
at `cc9b41b` in 11 minutes 2 seconds; earlier, at `783289b` in 9 minutes
59 seconds, at commit `40855dc` (release 1.1's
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
