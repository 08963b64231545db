# Renames the drive buffers of the buffer trial so that no instance shares
# a net's name (runs/route_repair.rst). Run in the output folder as
#   ANE_ODB=<trial>/6_final.odb openroad -exit rename_drive_buffers.tcl
read_db $::env(ANE_ODB)
set block [ord::get_db_block]
set n 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^ane_drive_[0-9]+$} $name]} {
    $inst rename "${name}_buf"
    incr n
  }
}
puts "renamed $n"
write_db 6_final.odb
