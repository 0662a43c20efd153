# ----------------------------------------------------------------------------
# cts_pre.tcl  SRAM clock gates off the tree
# ----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro branch far from the
# registers' arrival. Each SRAM is clocked through a clock gate of its own
# (u_ram_gate), whose clock input is taken off here and hung on the
# register tree after it is built.

set block [ord::get_db_block]
set sram_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set ::nsp_sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 941 "[$inst getName] has no clock"
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]
      || [llength [$net getITerms]] != 2} {
    utl::error FLW 943 "[$inst getName]: clock pin not on a clock gate of its own"
  }
  lappend ::nsp_sram_clocks [$inst getName] [$gate getName]
  [$gate findITerm CLK] disconnect

  # The wrapper's ICGx1 gives the SRAM's 25 fF clock pin about 325 ps of
  # slew and 160 ps of delay at the slow corner, against 60 ps of slew at
  # TT. ICGx8DC gives 45 and 38 ps, near the SRAM clock buffer of release
  # 1.1 (trial of the tree stage: the derivative's u_cbuf1 led by 28.6 ps
  # with its ICGx1 on the root net).
  $gate swapMaster $sram_gate_master
}
utl::info FLW 942 "[expr {[llength $::nsp_sram_clocks] / 2}] SRAM clock gates taken off the tree"
