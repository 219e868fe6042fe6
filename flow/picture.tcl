# Layout picture

source [file join [file dirname [info script]] settings.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show the estimated congestion where a heat map is asked for
set options {}
if {[info exists ::env(PICTURE_HEAT_MAP)] && $::env(PICTURE_HEAT_MAP) ne ""} {
    set options [list -display_option [list "Heat Maps/$::env(PICTURE_HEAT_MAP)" true]]
}
save_image -resolution 2 {*}$options $::env(PICTURE)
