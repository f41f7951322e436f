source flow/settings.tcl

read_views {}
read_def [env_or IMAGE_DEF $out/4_place.def]

# the picture shows cells and macros, so the grid is dropped from this session only
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
save_image -width [env_or IMAGE_WIDTH 2400] [env_or IMAGE $reports/place.png]
