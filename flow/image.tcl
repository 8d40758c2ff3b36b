# Picture of a layout, drawn by OpenROAD from its DEF

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# The supply straps would hide the cells, so they are left out of the picture.
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 640}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(OUT)
