# Picture of the placed layout

foreach lef [concat [list $::env(TECH_LEF)] $::env(CELL_LEFS)] {
    read_lef $lef
}
set def $::env(BUILD)/8_detail_place.def
if {[info exists ::env(PICTURE_DEF)]} {
    set def $::env(PICTURE_DEF)
}
read_def $def

set output $::env(BUILD)/placed.png
if {[info exists ::env(PICTURE_FILE)]} {
    set output $::env(PICTURE_FILE)
}
if {[info exists ::env(PICTURE_AREA)]} {
    save_image -area $::env(PICTURE_AREA) -width 1500 $output
} else {
    save_image -width 2000 $output
}
