# ----------------------------------------------------------------------------
# grt_pre.tcl  layer capacity, legalization reach and repair bound at
#              global route
# ----------------------------------------------------------------------------
source [file join [file dirname [file normalize [info script]]] grt_layers.tcl]

# Repair at global route puts long-wire buffers where the route runs, over an
# SRAM too, and the stock reach of legalization (500 sites and 100 rows) left
# one of them unplaced in run 006 (DPL-0036). The stage's legalization calls
# get a reach of 100 um, and the whole core if that still fails.
if {![llength [info commands ::stock_detailed_placement]]} {
  rename ::detailed_placement ::stock_detailed_placement

  proc ::detailed_placement {args} {
    if {[lsearch -exact $args -max_displacement] >= 0} {
      return [::stock_detailed_placement {*}$args]
    }
    if {![catch {::stock_detailed_placement -max_displacement {100 100} {*}$args} message]} {
      return $message
    }
    utl::warn FLW 975 "legalization within 100 um failed ($message), trying the whole core"
    ::stock_detailed_placement -max_displacement {260 180} {*}$args
  }
}

# ----------------------------------------------------------------------------
# Setup repair bound
# ----------------------------------------------------------------------------
# Every failing endpoint is repaired (TNS_END_PERCENT), with a bound on moves
# that keeps the stage to about half an hour. In run 006 an unbounded setup
# repair here ran about 100 minutes and ended stuck on one endpoint at
# -128 ps; in run 009, 300 moves on a tenth of the endpoints took 3 minutes
# and left 901 of 1,707 failing.
if {![llength [info commands ::stock_repair_timing_helper]]} {
  rename ::repair_timing_helper ::stock_repair_timing_helper

  proc ::repair_timing_helper {args} {
    if {[llength $args]} {
      return [::stock_repair_timing_helper {*}$args]
    }
    ::stock_repair_timing_helper -setup -max_iterations 1500
    ::stock_repair_timing_helper -hold
  }
}

# ----------------------------------------------------------------------------
# Slew margin
# ----------------------------------------------------------------------------
# Run 011's sign-off found 50 pins over the 320 ps slew limit at SS, up to
# 420 ps, on long data nets that repair at global route had passed on its
# estimate (95 pins, up to 371 ps, in run 009). Repair here aims 25% under
# the limit; the stages before it keep the stock margin.
set ::env(SLEW_MARGIN) 25
