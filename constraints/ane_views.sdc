# DRIVERS LEFT OUT
# write_timing_model counts a port's driving cell into every arc from it,
# and the top adds its own driver, so the block's views are written with
# none. OpenSTA can't unset a driving cell, so set_driving_cell is passed
# over while the functional constraints are read.
rename set_driving_cell functional_driving_cell
proc set_driving_cell {args} {}

try {
    source [file join [file dirname [info script]] ane_func.sdc]
} finally {
    rename set_driving_cell {}
    rename functional_driving_cell set_driving_cell
}
