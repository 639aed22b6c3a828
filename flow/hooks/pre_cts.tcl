# Clock tree preparation

source $::env(KIT_PADDING_TCL)

# Take the SRAM clock pins off the clock net
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. They join the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "cts: macro [$inst getName] has no connected clk pin"
  }
  lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "cts: took [llength $::sram_clock_pins] SRAM clock pins off the tree"
