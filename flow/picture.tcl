# Layout picture

source [file join [file dirname [info script]] settings.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Leave out the supply grid, which covers the cells, and show the estimated
# congestion where a heat map is asked for
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(PICTURE_HEAT_MAP)] && $::env(PICTURE_HEAT_MAP) ne ""} {
    lappend options -display_option [list "Heat Maps/$::env(PICTURE_HEAT_MAP)" true]
}
# Draw 2 um to a pixel unless a coarser picture is asked for
set resolution 2
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(PICTURE)
