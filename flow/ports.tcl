# Port buffers

# Put a buffer between each port and the gates or flops that it meets
# directly, and hold it against later repair
# Sign-off wants a buffer at each port that switches. The clock ports have
# their trunk and root buffers.
proc buffer_logic_ports {stage} {
    global clock
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $clock(port_buffer)]
    set count 0
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$port getSigType] in {POWER GROUND} || [$port getName] in {clk pclk}} {
            continue
        }
        set input [expr {[$port getIoType] eq "INPUT"}]
        set logic 0
        foreach iterm [$net getITerms] {
            if {$input == [$iterm isInputSignal] && ![regexp {__((clk)?(buf|inv)|dlygate|clkdlybuf|dlymetal)} [[[$iterm getInst] getMaster] getName]]} {
                set logic 1
            }
        }
        if {!$logic} {
            continue
        }
        set name "port_buffer_[string map {[ _ ] {}} [$port getName]]"
        for {set k 1} {[$block findInst $name] ne "NULL"} {incr k} {
            set name "port_buffer_[string map {[ _ ] {}} [$port getName]]_$k"
        }
        set buffer [odb::dbInst_create $block $master $name]
        set box [[lindex [$port getBPins] 0] getBBox]
        $buffer setLocation [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}] \
            [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
        $buffer setPlacementStatus PLACED
        # Move the logic to a new inner net, so that the port keeps the net
        # of its own name. Moving the port instead leaves that name on the
        # logic side, and the written netlist then joins the two in a loop.
        set inner [odb::dbNet_create $block "${name}_net"]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        if {$input} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $inner
        } else {
            [$buffer findITerm A] connect $inner
            [$buffer findITerm X] connect $net
        }
        $buffer setDoNotTouch 1
        incr count
    }
    puts "$stage: $count ports buffered"
}
