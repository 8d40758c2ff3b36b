# Picture of the placed layout, drawn by OpenROAD from the DEF

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# The supply straps would hide the cells, so they are left out of the picture.
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(OUT)
