.. ----------------------------------------------------------------------------
.. runs.rst  table of flow runs
.. ----------------------------------------------------------------------------

=================
Seamount-NSP runs
=================

Each row below is one flow run of the full design at 941 ps. Timing is at the
slow corner with 5% derates and 28 ps setup uncertainty, with ideal clocks
before the clock tree. Hold is the total of negative hold slack at the slow
corner before any hold repair. Overflow and DRC count stay empty until a run
reaches global and detailed routing. Area is the standard-cell and SRAM area
reported by the flow at the last stage reached.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold TNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 001
     - ``c9dc5de``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 20,865
     - ``001_first_synthesis.rst``
   * - 002
     - ``c9dc5de``
     - detailed placement
     - -319.0
     - -352.8
     - -10.4
     - 
     - 
     - 23,273
     - ``002_first_placement.rst``
   * - 003
     - ``b4d9f4e``
     - detailed placement
     - -77.3
     - -22.9
     - -123.3
     - 
     - 
     - 22,691
     - ``003_placement.rst``
   * - 004
     - ``b4d9f4e``
     - clock tree, repair
     - -0.5
     - -0.0
     - 0 (fast, +8.7 WNS)
     - 
     - 
     - 
     - ``004_clock_tree.rst``
   * - 005
     - ``b4d9f4e``
     - global route, repair (build lost in detailed route)
     - +0.14
     - 0.0
     - 
     - 0
     - 
     - 23,539
     - ``005_full_flow.rst``
   * - 006
     - ``b4d9f4e``
     - global route, repair; detailed route running at the time of writing
     - -80.7
     - -7.19
     - -0.11 (after repair)
     - 0
     - 
     - 23,866
     - ``006_full_flow.rst``
   * - 007
     - ``b4d9f4e``
     - global route, repair; detailed route running at the time of writing (42,578 violations after its first iteration)
     - -131.4
     - -33.6
     - hold worst -33.5 ps (after repair)
     - 0
     - 
     - 23,855
     - ``007_full_flow.rst``
   * - 008
     - ``b4d9f4e``
     - GDS and full sign-off run (detailed route: 1 violation left after 7 iterations)
     - -109.5
     - -15.1
     - hold worst -90.8 ps (shift, SS), -7.2 ps (func, FF), signoff on the final layout
     - 0
     - 1
     - 23,855
     - ``008_full_flow.rst``
   * - 009
     - ``b4d9f4e``
     - GDS and full sign-off run after a threshold-voltage ECO (SIGNOFF OPEN; detailed route: 1 violation left)
     - -92.0
     - -2.4
     - hold worst -90.8 ps (shift, SS), -7.2 ps (func, FF), signoff on the final layout
     - 0
     - 1
     - 23,855
     - ``009_full_flow.rst``
   * - 010
     - ``b4d9f4e``
     - wire estimates fitted to run 009's extraction; full ECO tried on run 009's detailed route (stopped in its second routing pass, 1,160 violations after the first); tree stage stopped (every buffer removed)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``010_estimates_and_eco.rst``
   * - 011
     - ``b4d9f4e``
     - detailed route with no violation (98.5 minutes), then the ECO in the router's session, routed to no violation, and the threshold-voltage ECO; sign-off at SS: setup -54.5 ps on 26 endpoints, TNS -0.65 ns; hold -37.5 ps at FF, -49.8 ps in shift at SS (SIGNOFF FAIL: routing row to remove; open slack, clocks, electrical)
     - -21.4 (global route)
     - -0.086 (global route)
     - 
     - 0
     - 0 (before the ECO)
     - 
     - ``011_full_flow.rst``
   * - 012
     - ``b4d9f4e``
     - final layout; sign-off at SS: setup +1.0 ps (met at every corner); hold -1.1 ps at FF, -9.8 ps in shift at SS (SIGNOFF OPEN: slack, clocks, electrical)
     - +1.0 (sign-off, SS)
     - 0 (sign-off, SS)
     - 
     - 0
     - 0
     - 12,814 (cells)
     - ``012_full_flow.rst``
   * - 013
     - ``b4d9f4e``
     - closing ECO trial on run 012's detailed route: 1,065 cells, first routing pass 1,236 violations, second stopped on DRT-1231 (the recovery could not read the pin); no fill, no sign-off
     - 
     - 
     - 
     - 
     - 1,236 (first pass)
     - 
     - ``013_eco_trial.rst``
   * - 014
     - ``b4d9f4e``
     - final layout after the closing ECO in the fill stage (repeater, hold at 3 ps, reset, port buffer); sign-off at ``e739640``: SIGNOFF PASS (28 passed); own clock report fails (SRAM lead, reg_clk)
     - +1.4 (sign-off, SS)
     - 0 (sign-off, SS)
     - 
     - 0
     - 0 (sign-off); the router left 935 markers, 919 of them the trunks' double spacing
     - 12,817 (cells)
     - ``014_closing_eco.rst``
   * - 015
     - ``b4d9f4e``
     - closing ECO trial with SRAM lead and reg_clk steps on run 012's route, final layout outside make signoff; trial sign-off SIGNOFF PASS (29 passed), own clock report passes (SRAM lead 49.2 to 75.2 ps, reg_clk 12.5 ps)
     - +1.3 (trial sign-off, SS)
     - 0 (trial sign-off, SS)
     - 
     - 0
     - 0 (trial sign-off); the router left 917 markers, 915 of them the trunks' double spacing
     - 12,817 (cells)
     - ``015_eco_trial.rst``
   * - 016
     - ``b4d9f4e``
     - ``make signoff`` at ``fd848f6``: run 012's stages to detailed routing reused, closing ECO with the SRAM lead and reg_clk steps; SIGNOFF PASS (28 passed, recorded); every own script passes but the clock route check of run 012's global route
     - +1.3 (sign-off, SS)
     - 0 (sign-off, SS)
     - 
     - 0
     - 0 (sign-off); the router left 917 markers, 915 of them the trunks' double spacing
     - 12,817 (cells)
     - ``016_make_signoff.rst``
   * - 017
     - ``b4d9f4e``
     - ``make signoff`` at ``090e327`` from an empty build folder (3 h 4 min), clock tree without the non-default rule; placement equal to run 012's; clock route check passes; SIGNOFF FAIL on clocks (one port register 0.12 ps outside the window) and electrical (one pin at 345.6 ps); every own script passes
     - +2.6 (sign-off, SS)
     - 0 (sign-off, SS)
     - 
     - 0
     - 0 (sign-off); the ECO's router left 136 markers
     - 12,723 (cells)
     - ``017_from_empty.rst``
   * - 018
     - ``b4d9f4e``
     - ``make signoff`` at ``6224a10`` on run 017's stages (reused): ECO with the slew and port-register steps; SIGNOFF FAIL on slack only (hold at FF -1.66 ps at ``u_cbuf1``'s SRAM write data, 71 endpoints); clocks and electrical now pass; every own script passes
     - +2.7 (sign-off, SS)
     - 0 (sign-off, SS); hold -1.66 ps at FF
     - 
     - 0
     - 0 (sign-off); the ECO's router left 167 markers
     - 12,724 (cells)
     - ``018_eco_steps.rst``
   * - 019
     - ``b4d9f4e``
     - ``make signoff`` at ``ec6b713`` on run 017's stages (reused): ECO with a hold round after its routing (207 buffers, hold -1.66 to +2.80 ps on its extraction); SIGNOFF PASS (28 passed); every own script and the views check pass
     - +2.7 (sign-off, SS)
     - 0 (sign-off, SS)
     - 0 (sign-off; worst hold +2.8 ps at FF)
     - 0
     - 0 (sign-off); the ECO's router left 167 markers
     - 12,739 (cells)
     - ``019_routed_hold.rst``
   * - 020
     - ``b4d9f4e``
     - ``make signoff`` at ``ec6b713`` from an empty build folder (3 h 21 min); SIGNOFF PASS (28 passed, recorded in ``runs/signoff.csv``); every own script and the views check pass; release 1.0
     - +2.6 (sign-off, SS)
     - 0 (sign-off, SS)
     - 0 (sign-off; worst hold +2.5 ps at FF)
     - 0
     - 0 (sign-off); the ECO's router left 169 markers
     - 12,739 (cells)
     - ``020_release.rst``
   * - 021
     - ``b4d9f4e``
     - ``make signoff`` at ``226571c`` from an empty build folder (3 h 4 min); ECO orders pins and nets by name; SIGNOFF PASS (28 passed, recorded in ``runs/signoff.csv``); every own script and the views check pass; release run at ``46b66be`` SIGNOFF PASS (29 passed); release 1.0.1
     - +2.7 (sign-off, SS)
     - 0 (sign-off, SS)
     - 0 (sign-off; worst hold +2.9 ps at FF)
     - 0
     - 0 (sign-off); the ECO router's 168 markers are left from its first call, none real
     - 12,739 (cells)
     - ``021_release_101.rst``
   * - 022
     - ``b4d9f4e``
     - ``make final`` at ``226571c`` from an empty build folder, beside run 021: every stage's database equal to run 021's up to the detailed route (global route's by its guides); the ECO's routed hold round parts (hold +2.83 against +2.92 ps on its extraction)
     - see record
     - see record
     - see record
     - 0
     - 0
     - 12,739 (cells)
     - ``repeat_020.rst``
   * - 023
     - ``b4d9f4e``
     - derivative outline (34,520.7 um2 die), base floorplan rules, to global route at 4 threads
     - -125.8 (global route)
     - -4.62 (global route)
     -
     - 0
     -
     - 24,027
     - ``023_small_trial.rst``
   * - 024
     - ``b4d9f4e``
     - derivative outline, own floorplan (channel buffers facing west), to global route at 4 threads
     - -36.7 (global route)
     - -0.26 (global route)
     -
     - 0
     -
     - 23,837
     - ``024_small_trial.rst``
   * - 025
     - ``b4d9f4e``
     - derivative outline, channel buffers face to face across one channel with the clock root, to global route at 4 threads; within 20 ps, detailed routing not started
     - -14.0 (global route)
     - -0.03 (global route)
     -
     - 0
     -
     - 23,935
     - ``025_small_trial.rst``
   * - 026
     - ``b4d9f4e``
     - derivative outline, run 025's placement, leaf clock buffers moved back to their registers' side, to global route at 8 threads
     - +0.2 (global route)
     - 0 (global route)
     -
     - 0
     -
     - 23,812
     - ``026_small_trial.rst``
   * - 027
     - ``b4d9f4e``
     - derivative outline, ``make NSP_VARIANT=small signoff`` from an empty folder at ``ca31f43``; SIGNOFF FAIL on clock slew (158.4 ps at TT on one input-writer leaf), all other checks passed
     - +0.6 (sign-off, SS)
     - 0
     -
     - 0
     - 0
     - 34,521 (die)
     - ``027_small_signoff.rst``
   * - 028
     - ``b4d9f4e``
     - derivative outline, run 025's placement, clock gates copied across SRAMs before the tree, to global route at 7 threads
     - -1.4 (global route)
     - -0.002 (global route)
     -
     - 0
     -
     - 23,783
     - ``028_small_trial.rst``
   * - 029
     - ``b4d9f4e``
     - run 028's tree routed, closing ECO and sign-off without a record (not from empty); SIGNOFF FAIL on clock slew (60.9 ps at TT, 2 pins) and signal slew (332.0 ps at SS on one net round ``u_hbuf0``)
     - +1.4 (sign-off, SS)
     - 0
     -
     - 0
     - 0
     - 34,521 (die)
     - ``029_small_route.rst``
   * - 030
     - ``b4d9f4e``
     - derivative outline, ``u_hbuf0`` 15.12 um above the south edge, copied clock gates and two relocation passes, to global route at 8 threads; clock route check passes
     - +0.03 (global route)
     - 0 (global route)
     -
     - 0
     -
     - 23,816
     - ``030_small_trial.rst``
   * - 031
     - ``b4d9f4e``
     - derivative outline, ``make NSP_VARIANT=small signoff`` from an empty folder at ``be865c4``; own clock report fails on ``u_hbuf0``'s SRAM lead (39.3 ps); stopped during sign-off, whose verdict run 032 gives on the same routed database
     - +3.0 (sign-off, SS, run 032)
     - 0
     -
     - 0
     - 0
     - 34,521 (die)
     - ``031_small_signoff.rst``
   * - 032
     - ``b4d9f4e``
     - run 030's global route routed at 6 threads, closing ECO and sign-off without a record (not from empty; same routed database as run 031); SIGNOFF FAIL on clock slew (94.2 ps at TT at one flip-flop on a branch net of the tree)
     - +3.0 (sign-off, SS)
     - 0
     -
     - 0
     - 0
     - 34,521 (die)
     - ``032_small_route.rst``
   * - 033
     - ``b4d9f4e``
     - derivative outline, ``make NSP_VARIANT=small signoff`` from an empty folder at ``b55d746``; SIGNOFF PASS nsp-small, every own script and the view check pass; release 1.1
     - +2.9 (sign-off, SS)
     - 0
     -
     - 0
     - 0
     - 34,521 (die)
     - ``033_small_signoff.rst``
   * - 034
     - ``b4d9f4e``
     - run 032's detailed route through the closing ECO with its SRAM lead branch and the ``sinks`` step (trial, no fill); clocks, electrical and slack pass, own clock report passes
     - +2.9 (sign-off, SS)
     - 0
     -
     - 0
     - 0
     - 34,521 (die)
     - ``034_small_eco_trial.rst``
   * - 035
     - ``b4d9f4e``
     - power breakdown of runs 021 and 033, SRAM access counts, idle power of run 021 (no flow stage)
     -
     -
     -
     -
     -
     -
     - ``035_power_breakdown.rst``
   * - 036
     - ``f071213``
     - tree stage, both outlines, SRAM gates ICGx1 then ICGx8DC; derivative to global route (trial, stopped)
     - +0.2 (derivative, after global-route repair)
     - 0
     -
     - 0
     -
     - 34,521 (die)
     - ``036_gate_tree_trials.rst``
   * - 040, 041
     - ``f071213``
     - ``make signoff`` and ``make NSP_VARIANT=small signoff`` from empty; detailed route clean, stopped in the closing ECO
     -
     -
     -
     - 0
     - 0
     - 41,853 / 34,521 (die)
     - ``040_release_12_stopped.rst``
   * - 042, 043
     - ``f071213``
     - runs 040 and 041's detailed routes through the ECO of ``c177e20`` and sign-off; 043 failed equivalence at ``u_cbuf0.u_ram/clk``; 042 stopped
     - +2.7 (043, sign-off, SS)
     - 0
     -
     - 0
     - 0
     - 34,521 (die)
     - ``042_eco_sram_gate.rst``
   * - 046, 047
     - ``f071213``
     - runs 040 and 041's detailed routes through the ECO of ``0695a8c`` and sign-off; 047 ``SIGNOFF PASS nsp-small``, 57.19 mW
     - +0.3 (047, sign-off, SS)
     - 0
     -
     - 0
     - 0
     - 34,521 (die)
     - ``046_release_12_trial.rst``
   * - 048, 049
     - ``f071213``
     - ``make signoff`` and ``make NSP_VARIANT=small signoff`` from empty at ``0695a8c``; 048 stopped in global route, 049 ``SIGNOFF PASS nsp-small``, 57.19 mW, equal to run 047
     - +0.3 (049, sign-off, SS)
     - 0
     -
     - 0
     - 0
     - 34,521 (die)
     - ``048_release_12_empty.rst``
   * - 050
     - ``f071213``
     - run 040's detailed route through the ECO of ``051dbde`` (trial, no fill); clocks fail at 111.8 ps of clock slew
     - +0.6 (sign-off, SS)
     - 0
     -
     - 0
     -
     - 41,853 (die)
     - ``050_eco_sram_trial.rst``
   * - 051
     - ``f071213``
     - run 040's detailed route through the ECO of ``051dbde`` with clock repeaters at 90 ps (trial, no fill); clocks, slack, electrical pass
     - +1.1 (sign-off, SS)
     - 0
     -
     - 0
     -
     - 41,853 (die)
     - ``051_eco_repeat_trial.rst``
   * - 052
     - ``0747ea4``
     - ``make signoff`` from empty (base), stopped while writing views; its detailed route feeds run 054
     -
     -
     -
     - 0
     - 0
     - 41,853 (die)
     - ``052_release_12_builds.rst``
   * - 053
     - ``0747ea4``
     - ``make NSP_VARIANT=small signoff`` from empty; sign-off fails clocks (72.3 ps) and electrical (342.2 ps)
     - +0.6 (sign-off, SS)
     - 0
     -
     - 0
     - 0
     - 34,521 (die)
     - ``052_release_12_builds.rst``
   * - 054
     - ``0747ea4``
     - run 052's detailed route through the ECO of ``4cdfad3``; ``SIGNOFF PASS nsp: 28 passed``, every own script passes
     - +4.6 (sign-off, SS)
     - 0
     -
     - 0
     - 0
     - 41,853 (die)
     - ``052_release_12_builds.rst``
   * - 055
     - ``0747ea4``
     - run 053's detailed route through the ECO of ``4cdfad3``; sign-off fails electrical (342.1 ps), own clock report fails (SRAM lead 23.9 ps)
     - +0.4 (sign-off, SS)
     - 0
     -
     - 0
     - 0
     - 34,521 (die)
     - ``052_release_12_builds.rst``
   * - 056
     - ``0747ea4``
     - run 052's detailed route through the ECO of ``313fc8b`` (split step, routed SRAM leads); ``SIGNOFF PASS nsp: 28 passed``, every own script passes
     - +4.5 (sign-off, SS)
     - 0
     -
     - 0
     - 0
     - 41,853 (die)
     - ``056_eco_split.rst``
   * - 057
     - ``0747ea4``
     - run 053's detailed route through the ECO of ``313fc8b``; ``SIGNOFF PASS nsp-small: 28 passed``, every own script passes
     - +0.6 (sign-off, SS)
     - 0
     -
     - 0
     - 0
     - 34,521 (die)
     - ``056_eco_split.rst``
   * - 058
     - ``0ff66ce``
     - sign-off from an empty folder; ``SIGNOFF FAIL nsp: 26 passed; failed: clocks, electrical`` (3 slew pins at up to 351.8 ps, two moved port registers)
     - +1.8 (sign-off, SS)
     - 0
     -
     - 0
     - 0
     - 41,853 (die)
     - ``058_pivot_thresholds.rst``
   * - 059
     - ``0ff66ce``
     - sign-off from an empty folder; ``SIGNOFF PASS nsp-small: 28 passed``, every own script passes
     - +1.8 (sign-off, SS)
     - 0
     -
     - 0
     - 0
     - 34,521 (die)
     - ``058_pivot_thresholds.rst``
   * - 060
     - ``0ff66ce``
     - run 058's detailed route through the ECO of ``4439fd1``; stopped in its closing ECO, no result
     -
     -
     -
     - 0
     - 0
     - 41,853 (die)
     - ``058_pivot_thresholds.rst``
   * - 061
     - ``0ff66ce``
     - run 058's detailed route through the ECO of ``f722aa4``; ``SIGNOFF FAIL nsp: 26 passed; failed: electrical, clocks`` (2 pins behind moved hold buffers, up to 398.0 ps; port registers up to 79.3 ps late)
     - +1.0 (sign-off, SS)
     - 0
     -
     - 0
     - 0
     - 41,853 (die)
     - ``061_eco_mended.rst``
   * - 062
     - ``0ff66ce``
     - run 059's detailed route through the ECO of ``f722aa4``; ``SIGNOFF PASS nsp-small: 28 passed``, run 059's figures
     - +1.8 (sign-off, SS)
     - 0
     -
     - 0
     - 0
     - 34,521 (die)
     - ``061_eco_mended.rst``
   * - 063
     - ``0ff66ce``
     - run 058's detailed route through the ECO of ``594aebb``; ``SIGNOFF FAIL nsp: 27 passed; failed: electrical`` (2 pins at 320.1 ps)
     - +1.8 (sign-off, SS)
     - 0
     -
     - 0
     - 0
     - 41,853 (die)
     - ``061_eco_mended.rst``
   * - 064
     - ``0ff66ce``
     - run 059's detailed route through the ECO of ``594aebb``; ``SIGNOFF PASS nsp-small: 28 passed``, run 059's figures
     - +1.8 (sign-off, SS)
     - 0
     -
     - 0
     - 0
     - 34,521 (die)
     - ``061_eco_mended.rst``
   * - 065
     - ``0ff66ce``
     - run 058's detailed route through the ECO of ``b7731e7``; ``SIGNOFF FAIL nsp: 27 passed; failed: electrical`` (2 pins of ``net32386`` at 322.6 ps); every own script passes
     - +1.8 (sign-off, SS)
     - 0
     -
     - 0
     - 0
     - 41,853 (die)
     - ``061_eco_mended.rst``
   * - 066
     - ``0ff66ce``
     - run 059's detailed route through the ECO of ``b7731e7``; ``SIGNOFF PASS nsp-small: 28 passed``, run 059's figures, every own script and the views check pass
     - +1.8 (sign-off, SS)
     - 0
     -
     - 0
     - 0
     - 34,521 (die)
     - ``061_eco_mended.rst``
   * - 067
     - ``0ff66ce``
     - run 058's detailed route through the ECO of ``44350e5`` (routed rounds split slow signal nets); ``SIGNOFF FAIL nsp: 27 passed; failed: lock`` (the testbench before ``217abe1``), electrical passes (297.9 ps at SS)
     - +1.3 (sign-off, SS)
     - 0
     -
     - 0
     - 0
     - 41,853 (die)
     - ``067_dependent_users.rst``
   * - 068
     - ``217abe1``
     - ``make signoff`` from empty, ECO of ``d456374``; ``SIGNOFF PASS nsp: 28 passed``, every own script passes
     - +0.8 (sign-off, SS)
     - 0
     -
     - 0
     - 0
     - 41,853 (die)
     - ``067_dependent_users.rst``
   * - 069
     - ``217abe1``
     - ``make NSP_VARIANT=small signoff`` from empty, ECO of ``d456374``; ``SIGNOFF PASS nsp-small: 28 passed``, every own script passes
     - +0.5 (sign-off, SS)
     - 0
     -
     - 0
     - 0
     - 34,521 (die)
     - ``067_dependent_users.rst``
   * - 072
     - ``1904c28``
     - ``make signoff FLOW_ROUTE_CORES=7`` from empty (span unit); routed and closed, sign-off verdict not read before the machine was lost; scan shift of ``0300d10`` fails chain 7 (957 of 958 shifts)
     - 0.0 (global route)
     -
     -
     - 0
     - 0
     - 41,853 (die)
     - ``072_span_unit.rst``
   * - 073
     - ``1904c28``
     - ``make NSP_VARIANT=small signoff FLOW_ROUTE_CORES=7`` from empty (span unit); routed and closed, sign-off verdict not read before the machine was lost; ``SCAN SHIFT PASS``
     - -0.15 (global route)
     -
     -
     - 0
     - 0
     - 34,521 (die)
     - ``072_span_unit.rst``
   * - 074
     - ``1904c28``
     - ``make signoff FLOW_ROUTE_CORES=7`` from empty at ``d124a16``; ``SIGNOFF PASS nsp: 28 passed``, every own script passes; no record kept (folder lost)
     - +0.34 (sign-off, SS)
     - 0
     -
     - 0
     - 0
     - 41,853 (die)
     - ``072_span_unit.rst``
   * - 075
     - ``1904c28``
     - ``make signoff FLOW_ROUTE_CORES=7`` from empty at ``d124a16``; reached global route, then lost with the machine before any result was read
     -
     -
     -
     -
     -
     -
     - ``072_span_unit.rst``
   * - 076
     - ``1904c28``
     - ``make NSP_VARIANT=small signoff FLOW_ROUTE_CORES=7`` from empty at ``d124a16``; reached global route, then lost with the machine before any result was read
     -
     -
     -
     -
     -
     -
     - ``072_span_unit.rst``
   * - 077
     - ``1904c28``
     - ``make signoff FLOW_ROUTE_CORES=7`` from empty at ``d00d59a``; global route without overflow, detailed route 0 violations, closing ECO hold +1.83 ps; in the final report when its session ran out, before sign-off
     -
     -
     -
     - 0
     - 0
     -
     - ``072_span_unit.rst``
   * - 078
     - ``1904c28``
     - ``make NSP_VARIANT=small signoff FLOW_ROUTE_CORES=7`` from empty at ``d00d59a``; global route without overflow, detailed route 0 violations, closing ECO hold +3.14 ps; in the closing ECO's fill when its session ran out, before sign-off
     -
     -
     -
     - 0
     - 0
     -
     - ``072_span_unit.rst``
