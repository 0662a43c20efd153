# ----------------------------------------------------------------------------
# grt_pre.tcl  legalization reach at global route
# ----------------------------------------------------------------------------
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
