# Scan flop swap

source [file join [file dirname [info script]] settings.tcl]

read_db $::env(LAYOUT_DIR)/1_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan twin of every flop master in use
set twins {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $twins $name] || ![regexp {^(.*__)(e?df.*)$} $name -> prefix base]} {
        continue
    }
    set twin [$db findMaster ${prefix}s$base]
    if {$twin eq "NULL"} {
        error "scan swap: $name has no scan twin"
    }
    dict set twins $name $twin
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Replace each flop, keeping its name and nets
# SCD stays open until the chains are stitched after global placement.
set swapped {}
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $twins $old_master]} {
        continue
    }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block [dict get $twins $old_master] "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    dict incr swapped $old_master
}

dict for {master count} $swapped {
    puts [format "scan swap: %6d %s -> %s" $count $master [[dict get $twins $master] getName]]
}

write_db $::env(LAYOUT_DIR)/2_scan_swap.odb
