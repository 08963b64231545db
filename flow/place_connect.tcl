# SUPPLIES
# The repair buffers of placement join the supply nets here, before the
# database is saved, rather than at the clock tree.
global_connect
