# SCAN REPLACEMENT
# Every flip-flop becomes its scan twin here, before the power grid, on
# which scan_replace crashes on this kit. The chains are stitched by
# location after global placement.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

# SCAN ENABLE
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_sdf* [$master getName]]} {
    [$inst findITerm SCE] connect $scan_enable
  } elseif {[string match sg13g2_df* [$master getName]]} {
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  utl::error FLW 900 "$plain_flops flip-flops have no scan twin after scan_replace"
}
