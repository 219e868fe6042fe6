# Power grid

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] macros.tcl]

read_db $::env(LAYOUT_DIR)/2_scan_swap.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Connect every supply pin
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Collect the macro outlines
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list $inst \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}

# Place the met4 strap pairs
set strap $pdn(strap_width)
set pair_width [expr {2 * $strap + $pdn(strap_spacing)}]
lassign [strap_pairs $width $height [lmap macro $macros {lrange $macro 1 4}]] pairs edge_count
puts "pdn: [llength $pairs] met4 strap pairs, $edge_count of them beside macros"

# Draw short met5 straps across each SRAM's ring sides
# A macro grid would end its straps at the macro outline, short of the met4
# straps beside it, so the straps are drawn here and pdngen only adds vias.
set met5 [[ord::get_db_tech] findLayer met5]
set half [expr {$pdn(macro_strap_width) / 2}]
foreach net_name {VGND VPWR} phase [list $pdn(macro_strap_offset) [expr {$pdn(macro_strap_offset) + $pdn(macro_strap_pitch) / 2}]] {
    set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    foreach macro $macros {
        lassign $macro inst left bottom right top
        set first [expr {int(ceil(($bottom + $pdn(ring_reach) - $phase) / $pdn(macro_strap_pitch)))}]
        for {set y [expr {$phase + $first * $pdn(macro_strap_pitch)}]} \
            {$y <= $top - $pdn(ring_reach)} {set y [expr {$y + $pdn(macro_strap_pitch)}]} {
            set y0 [expr {round(($y - $half) * $dbu)}]
            set y1 [expr {round(($y + $half) * $dbu)}]
            set outer [expr {$pdn(macro_clearance) + $pair_width}]
            odb::dbSBox_create $wire $met5 [expr {round(($left - $outer) * $dbu)}] $y0 \
                [expr {round(($left + $pdn(ring_reach)) * $dbu)}] $y1 STRIPE
            odb::dbSBox_create $wire $met5 [expr {round(($right - $pdn(ring_reach)) * $dbu)}] $y0 \
                [expr {round(($right + $outer) * $dbu)}] $y1 STRIPE
        }
    }
}

# Build the grid
define_pdn_grid -name core -pins met4
add_pdn_stripe -grid core -layer met1 -width $pdn(rail_width) -followpins
foreach offset $pairs {
    add_pdn_stripe -grid core -layer met4 -width $strap -spacing $pdn(strap_spacing) \
        -pitch $width -offset [format %.2f [expr {$offset + $strap / 2}]] -number_of_straps 1
}
add_pdn_connect -grid core -layers {met1 met4}

define_pdn_grid -existing
add_pdn_connect -grid existing_grid -layers {met4 met5}

set masters [lsort -unique [lmap macro $macros {[[lindex $macro 0] getMaster] getName}]]
set face $pdn(face_clearance)
define_pdn_grid -macro -name sram -cells $masters -halo [list 0 $face 0 $face]
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Check that each net is in one piece with every SRAM on it
foreach net_name {VPWR VGND} {
    check_power_grid -net $net_name
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "pdn: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

write_db $::env(LAYOUT_DIR)/3_pdn.odb
