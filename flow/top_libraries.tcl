source [file join [file dirname [info script]] read_kit.tcl]

# SRAMs and the engine abstract
foreach memory {fakeram7_256x32 fakeram7_128x64 fakeram7_256x256 fakeram_256x64 fakeram7_2048x39} {
  read_lef $::env(PLATFORM_DIR)/lef/$memory.lef
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$memory.lib
}
read_lef $::env(ENGINE_LEF)
if {[info exists ::env(ENGINE_LIB)] && $::env(ENGINE_LIB) ne ""} {
  read_liberty $::env(ENGINE_LIB)
}
