# Abstract of the block

source [file join [file dirname [info script]] views_read.tcl]
set block [ord::get_db_block]
set met5 [[ord::get_db_tech] findLayer met5]

# Give the met5 straps to the supply pins
# The straps over the SRAMs lie on the SoC's met5 tracks of their own net,
# so they become pin shapes that the SoC's straps run over. They and their
# via4 stacks are then taken out of this session's copy of the design,
# which leaves met5 free of obstructions unless something else uses it.
foreach net_name {VGND VPWR} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$net eq "NULL" || $bterm eq "NULL"} {
        error "views: the design has no supply pin $net_name"
    }
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    set straps 0
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                if {[$via getTopLayer] eq $met5} {
                    odb::dbSBox_destroy $sbox
                }
            } elseif {[$sbox getTechLayer] eq $met5} {
                odb::dbBox_create $bpin $met5 [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
                odb::dbSBox_destroy $sbox
                incr straps
            }
        }
    }
    if {$straps == 0} {
        error "views: $net_name has no met5 strap"
    }
    puts "views: $straps met5 straps of $net_name given to its pin"
}

# Block every other layer that the block uses over the whole die, so that
# the SoC routes no wire across it
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
puts "views: wrote $::env(VIEWS_LEF)"
