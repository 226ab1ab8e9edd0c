# The channel blockages only shape global placement. The legalizer takes any blockage that
# is not soft as a hard one and fails on the port buffers at the channel mouths (DPL-0036),
# so they become soft before detailed placement and stay so for the later stages.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  $blockage setSoft
}
