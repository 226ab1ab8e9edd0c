# The picture shows cells and macros, so the supply straps and their pins are taken out of
# this session's copy of the database first.
read_db $::env(GSP_PICTURE_ODB)
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}

# Cells are drawn only at a fine resolution, so the image is reduced afterwards.
save_image -resolution 0.1 $::env(GSP_PICTURE_PNG)
