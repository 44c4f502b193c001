# SRAM clock pins off the tree

# The tree builder would balance the SRAMs against the flops. Their clock
# pins are taken off the clock net here and get a branch of their own after
# the tree (sram_clock.tcl).
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    set term [$inst findITerm clk]
    if {[$term getNet] ne "NULL"} {
      $term disconnect
      incr detached
    }
  }
}
puts "sram clock: $detached SRAM clock pins taken off the tree"


# Swap the clock gates
source [file join [file dirname [info script]] ../common/clock_gate_swap.tcl]
