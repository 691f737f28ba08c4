read_db $::env(ODB_FILE)

# the channel blockages are soft and partial at once, which DEF cannot state, so they stay in the database alone
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] && [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
  }
}
write_def $::env(DEF_FILE)
