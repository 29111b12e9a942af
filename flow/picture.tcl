# Picture of the placed layout

foreach lef [concat [list $::env(TECH_LEF)] $::env(CELL_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the whole die, or a part of it
if {[info exists ::env(PICTURE_AREA)]} {
    save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
} else {
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
}
