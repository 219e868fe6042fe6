# Area recovery in the layout stages
#
# Settings: recovery(spend_slack) lets timing-driven placement and setup repair
# give slack beyond the target for area, recovery(few_cells) cuts setup repair
# to the steps that change a few cells at a time, and repair(recover_power)
# is the share of paths with slack whose cells repair_timing sizes down
# after timing repair. The layout tool's own options stand in
# LAYOUT_OPTIONS. The respin's cones are left as they are.

source [file join [file dirname [info script]] respin_cones.tcl]

proc area_setting {name} {
    global recovery
    return [expr {[info exists recovery($name)] && $recovery($name)}]
}

# Load the layout tool's options where a setting needs them
proc area_options_needed {} {
    if {[area_setting spend_slack] || [area_setting few_cells]} {
        if {![info exists ::env(LAYOUT_OPTIONS)] || $::env(LAYOUT_OPTIONS) eq ""} {
            error "area: LAYOUT_OPTIONS is not set"
        }
        source $::env(LAYOUT_OPTIONS)
        return 1
    }
    return 0
}

# Settings kept in the design for the stage's placement and repair
proc apply_area_settings {stage} {
    if {![area_options_needed]} {
        return
    }
    if {[area_setting spend_slack]} {
        spend_slack_for_area
        puts "$stage: slack beyond the target goes to area"
    }
}

# Extra options of setup repair
proc setup_repair_options {} {
    if {[area_setting few_cells]} {
        area_options_needed
        return [few_cells_repair_options]
    }
    return {}
}

proc cell_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set total 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match *tapvpwrvgnd* [$master getName]]} {
            continue
        }
        set total [expr {$total + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $total
}

# Size down cells on paths with slack, the respin's cones held
proc recover_area {stage} {
    global repair
    if {![info exists repair(recover_power)] || $repair(recover_power) <= 0} {
        return
    }
    if {[info exists repair(recover_stages)] && [lsearch -exact $repair(recover_stages) $stage] < 0} {
        return
    }
    set before [cell_area]
    set cones [respin_cone_cells]
    set_dont_touch $cones
    repair_timing -recover_power $repair(recover_power)
    unset_dont_touch $cones
    puts [format "%s: area recovery on %d%% of the paths with slack, %d respin cone cells held: %.0f um2 to %.0f um2" \
        $stage $repair(recover_power) [llength $cones] $before [cell_area]]
}
