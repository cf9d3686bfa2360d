read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
save_image -resolution 0.05 $::env(IMAGE_FILE)
