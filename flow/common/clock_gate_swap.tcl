# Clock gate flavor

# Swap the gates to the fast flavor, because each one sits on the longest
# clock paths of its registers and the RTL names the regular one
set block [ord::get_db_block]
if {[info exists ::env(CLOCK_GATE_CELL)] && $::env(CLOCK_GATE_CELL) ne ""} {
  set gate [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name] && $name ne $::env(CLOCK_GATE_CELL)} {
      $inst swapMaster $gate
      incr swapped
    }
  }
  puts "clock gates: $swapped swapped to $::env(CLOCK_GATE_CELL)"
}
