# Wire length of each net by layer as the estimates see it

puts "estimate lengths: reading $::env(FIT_DB) for $::env(FIT_ESTIMATE) estimates"
read_db $::env(FIT_DB)
foreach lib $::env(FIT_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(FIT_SDC)
set_propagated_clock [all_clocks]
set layers {met1 met2 met3 met4}

# Estimate once for each layer with a unit capacitance on it alone, so
# that each net's capacitance in the file is its length on that layer
foreach layer $layers {
    foreach other $layers {
        set value [expr {$other eq $layer ? 1.0 : 0.0}]
        set_layer_rc -layer $other -capacitance $value -resistance $value
    }
    foreach via {mcon via via2 via3} {
        set_layer_rc -via $via -resistance 0.0
    }
    if {$::env(FIT_ESTIMATE) eq "placement"} {
        set horizontal [expr {$layer eq "met1" ? 1.0 : 0.0}]
        set vertical [expr {$layer eq "met2" ? 1.0 : 0.0}]
        set_wire_rc -signal -h_resistance $horizontal -h_capacitance $horizontal \
            -v_resistance $vertical -v_capacitance $vertical
        set_wire_rc -clock -h_resistance $horizontal -h_capacitance $horizontal \
            -v_resistance $vertical -v_capacitance $vertical
        estimate_parasitics -placement -spef_file $::env(FIT_OUT)_$layer.spef
    } else {
        estimate_parasitics -global_routing -spef_file $::env(FIT_OUT)_$layer.spef
    }
    puts "estimate lengths: wrote $::env(FIT_OUT)_$layer.spef"
}
