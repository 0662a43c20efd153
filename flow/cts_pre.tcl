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
