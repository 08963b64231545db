# Every instance (name, master, place, orientation) and every net (name,
# the instance pins it joins, signal type) of a database, one line each,
# so that two builds of one stage can be compared line by line after
# sorting. Environment: ANE_ODB, the database; ANE_OUT, the output file.
# A database that cannot be read, or one without instances, stops the
# script with an error.
read_db $::env(ANE_ODB)
set block [ord::get_db_block]
set insts [$block getInsts]
if {[llength $insts] == 0} {
  error "odb_dump: no instances in $::env(ANE_ODB)"
}
set out [open $::env(ANE_OUT) w]
foreach inst $insts {
  puts $out "I [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  puts $out "N [$net getName] [lsort $pins] [$net getSigType]"
}
close $out
