# The channel caps only steer global placement. The detailed placer treats any placement blockage as hard,
# so every blockage except the notch is removed before legalization.
set block [ord::get_db_block]
set released 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
        incr released
    }
}
puts "Released $released channel caps before detailed placement"
