# Clock tree set-up

source [file join [file dirname [info script]] dont_use.tcl]

# The clock-pin slew limit is 60 ps. The tree is built to 50 ps at the slow
# corner, since the builder meets its aim only at register pins and leaves the
# gates and SRAM pins higher up a little above it.
set_max_transition 50 -clock_path [all_clocks]

# SRAM clock pins off the tree
# Left on, the SRAMs get a macro tree of their own and are clocked far ahead
# of the registers that feed them, which costs hold buffers on every input.
# The pins come off here and join the register tree's leaves after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 930 "SRAM [$inst getName] has no clock"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
