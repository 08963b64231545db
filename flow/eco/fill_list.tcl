# Lists the fill cells of a database (ANE_ODB) as name, master, x, y and
# orientation, one a line, into ANE_ECO_FILLS, for flow/eco/fill_resume.tcl.
read_db $::env(ANE_ODB)
set out [open $::env(ANE_ECO_FILLS) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isFiller]} {
    puts $out [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    incr count
  }
}
close $out
if {$count == 0} {
  puts "FILL LIST FAIL: $::env(ANE_ODB) holds no fill cell"
  exit 1
}
puts "FILL LIST: $count fill cells"
