read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach memory {fakeram7_256x32 fakeram7_128x64 fakeram7_256x256 fakeram_256x64 fakeram7_2048x39} {
  read_lef $::env(PLATFORM_DIR)/lef/$memory.lef
}
read_lef $::env(ENGINE_LEF)
read_def $::env(IMAGE_DEF)

# the picture leaves out the supply straps and pins, which would hide the macros and cells under them.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}
save_image -width 1600 $::env(IMAGE_PNG)
