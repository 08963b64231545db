# Two databases without standard cells for the changed-instance list's
# bad inputs: one with no block, and one with an empty block.
set out $::env(ANE_OUT)
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
write_db $out/no_block.odb

set chip [odb::dbChip_create [ord::get_db] [ord::get_db_tech]]
odb::dbBlock_create $chip ane_top
write_db $out/no_cells.odb
