# MACRO CLOCK PINS
# The macros come off the clock net before the tree is built, so that the
# tree builder balances the registers alone. cts_post.tcl hangs them on a
# branch of their own that clocks them ahead of the registers.
set block [ord::get_db_block]
set ::ane_macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if {$net eq "NULL" || [$net getName] ne "clk"} {
    utl::error FLW 910 "[$inst getName]/A_CLK is not on the clock port's net"
  }
  $pin disconnect
  lappend ::ane_macro_clocks [$inst getName]
}
puts "Macro clock pins taken off the tree: [llength $::ane_macro_clocks]"
