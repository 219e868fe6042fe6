# Routed layout for the views

set_thread_count 4

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
if {[info exists ::env(VIEWS_LIBS)]} {
    foreach lib $::env(VIEWS_LIBS) {
        read_liberty $lib
    }
}
read_def $::env(VIEWS_DEF)

# Check the design's name
set name [[ord::get_db_block] getName]
if {$name ne $::env(DESIGN)} {
    error "views: $::env(VIEWS_DEF) holds $name, not $::env(DESIGN)"
}
