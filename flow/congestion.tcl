# The congestion picture is the router's estimate (RUDY) over the placed cells, drawn
# without the supply straps, which would hide it.
read_db $::env(GSP_PICTURE_ODB)
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

save_image -resolution 0.1 -display_option {Nets/Signal false} \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $::env(GSP_PICTURE_PNG)
