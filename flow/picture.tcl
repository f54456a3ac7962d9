# Picture of a stage from its DEF

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution 2.0 $::env(PICTURE_PNG)
