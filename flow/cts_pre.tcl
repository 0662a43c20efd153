# ----------------------------------------------------------------------------
# cts_pre.tcl  SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro branch far from the
# registers' arrival. Their clock pins are taken off here and hung on the
# register tree after it is built.

set block [ord::get_db_block]
set ::nsp_sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 941 "[$inst getName] has no clock"
  }
  lappend ::nsp_sram_clocks [$inst getName] [$net getName]
  $pin disconnect
}
utl::info FLW 942 "[expr {[llength $::nsp_sram_clocks] / 2}] SRAM clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Clock wire estimate for the tree builder
# ----------------------------------------------------------------------------
# parasitics.tcl estimates clock wires on M5. The global router keeps only
# the tree's inner nets on the clock layers (M5 and above); the leaf nets,
# which drive the registers and hold most of the tree's wire, route on the
# signal layers like any other net (run 008: u_gram leaf nets on M2 to M4).
# NSP_CLOCK_WIRE = signal builds the tree on the platform's signal-wire
# estimate instead; the flow does not set it.
if {[info exists ::env(NSP_CLOCK_WIRE)] && $::env(NSP_CLOCK_WIRE) eq "signal"} {
  set_wire_rc -clock -resistance 3.23151E-02 -capacitance 1.73323E-01
  utl::info FLW 943 "tree built on the signal-wire estimate"
}
