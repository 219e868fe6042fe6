Integration notes
=================

Morwong-TNL is delivered as one hard block for the SoC's top level, in two
revisions with the same outline, pins and supply. These notes give what you
need to place it, feed it and connect it. Figures come from the routed
design of run c3_final (release 1.0).

Views
-----

``make views`` writes the base revision's views into ``build/views/base``
and ``make views REVISION=respin`` the respin's into
``build/views/respin``:

=================================== =============================================
File                                Contents
=================================== =============================================
``morwong_tnl.gds``                 Layout with the kit's cells and SRAMs merged
``morwong_tnl.lef``                 Abstract: outline, pins, obstructions
``morwong_tnl.v``                   Routed netlist
``morwong_tnl_<corner>.lib``        Timing model at ss_100C_1v60, tt_025C_1v80 and
                                    ff_n40C_1v95, each written with only its corner
                                    loaded, from the mission-mode SDC without the
                                    port driving cells
``morwong_tnl_<corner>.spef``       Extracted parasitics for each corner
``morwong_tnl_<mode>.sdc``          Constraints of the modes func, capture and shift
=================================== =============================================

Take the respin's views (revision 1) unless the SoC is to ship without the
lighting change. Both revisions pass sign-off at the same limits. The SRAM
figures in every timing view rest on the kit's typical-only SRAM models,
derated, so treat them as estimates. The SPEF files of all three corners
come from the platform's one set of extraction rules.

Outline and pins
----------------

============== ===================================================
Item           Value
============== ===================================================
Die            2,090.7 by 1,566.7 um, origin at the lower left
Core rows      From 5.44 um to 1,561.28 um, the full width
Macros         Six 512x32 and two 256x32 SRAMs of the kit, inside
Routing        Signals on met1 to met4, supply on met4 and met5
============== ===================================================

============== ======================================================
Edge           Pins
============== ======================================================
West           Command stream (``s_axis_*``), beside channel B
               (432 to 620 um from the south edge)
East           Vertex stream (``m_axis_*``), within 156 um of the
               southeast corner
South          APB (``pclk``, ``presetn`` and the bus), middle third
North          ``clk`` and ``rst_n`` at 20 to 30 um from the northwest
               corner, test pins (``scan_*``, ``test_mode``) on the
               west half
============== ======================================================

Signal pins are on met2 (north and south edges) and met3 (east and west
edges). The generated pin table (``doc/pin_table.rst``, written by
``make pin-table`` from the routed DEF) gives each pin's side, layer and
position. Do not mirror the block: the SoC's met5 tracks below are fixed
from the block's origin.

Power
-----

The block's supply pins are its vertical met4 straps of ``VPWR`` and
``VGND``, 1.6 um wide, in pairs beside each SRAM edge and at about 55 um in
the free columns. The SoC's met5 grid must run horizontally over the block
on these tracks, measured from the block's origin:

======= ================================ =========
Net     Centre of strap k (um)           Width
======= ================================ =========
VGND    20.4 + 40.8 k                    3.2 um
VPWR    40.8 + 40.8 k                    3.2 um
======= ================================ =========

Over each SRAM the block already carries short met5 straps on exactly
these tracks, so that the SoC's straps merge with them. Drop via4 stacks
wherever your met5 straps cross the block's met4 straps of the same net.
The block's static IR-drop figure is taken with feed points at those
crossings (``scripts/power_sources.py`` lists them from the routed DEF) and
6 mW added for each SRAM. The requirement's 3% per rail is the block's
share. Your own drop down to those crossings comes on top. Note that the
LEF abstract marks met5 as blocked over the whole die, because the block's
own met5 straps cross every SRAM. Your met5 straps on the tracks above are
the only met5 that may enter the block, and no SoC signal may cross it on
any layer.

Clocks and resets
-----------------

``clk`` (12.0 ns) and ``pclk`` (20.0 ns) are asynchronous. The block's
clock tree starts at the ``clk`` pin at the northwest corner, so route the
SoC's clock generator output there. On the parasitics that sign-off extracts, the clock reaches its last sink
3.63 ns after the pin at ss, 2.04 ns at tt and 1.35 ns at ff, and the mean
arrival at the registers is 3.11 ns at ss. The skew over all sinks is
0.63 ns at ss.

Both resets are active low, asserted asynchronously and released inside
the block by two-flop synchronizers, so the block leaves reset on the
second rising edge of the clock after the pin rises. After ``rst_n`` the
state store clears itself for 64 cycles, with ``s_axis_tready`` low. The
two resets are independent, and either may be asserted alone.
The block's port budgets count from the mean clock arrival at its
registers, so give ``clk`` and ``pclk`` the latency that the block's
timing views state.

Port budgets
------------

Every input is driven by a ``buf_2`` and every output loaded with 15 fF in
the block's constraints. The budgets are the external delays that the
block's timing allows, against the clock of each interface:

============================= ======= ========= ========== ==========
Ports                         Clock   func      capture    shift
============================= ======= ========= ========== ==========
``s_axis_*`` in, tready out   clk     5.4 ns    10.0 ns    10.0 ns
``m_axis_*`` out, tready in   clk     4.8 ns    10.0 ns    10.0 ns
APB inputs and outputs        pclk    10.0 ns   10.0 ns    10.0 ns
``rst_n``                     clk     12.0 ns   12.0 ns    12.0 ns
``scan_in``                   either  hold only 10.0 ns    10.0 ns
``scan_out``                  either  untimed   10.0 ns    10.0 ns
============================= ======= ========= ========== ==========

In the test modes both clocks run at 40.0 ns. The ``rst_n`` figure is a
maximum delay from the pin, independent of the clock's latency.

Test
----

In test mode (``test_mode`` high) both clocks run at 40.0 ns and the reset
synchronizers pass ``rst_n`` and ``presetn`` straight through. Change the
resets only while both clocks are stopped. Eight chains run from
``scan_in[k]`` to ``scan_out[k]``: chains 0 to 6 on ``clk`` with 907 or 908
flops each and their share of the spare flops, and chain 7 on ``pclk`` with
131 flops. ``scan_en`` high shifts. ``scan_out`` is read only in the test
modes, and the block's mission-mode timing leaves it untimed.

Revisions
---------

The metal-only respin (revision 1) changes mcon and met1 to met4 and their
vias. Pins, outline and every layer below mcon stay as in the base
revision, so the block drops into the same place. ``make gds-compare``
compares the two GDS files layer by layer. How software tells the
revisions apart is given in the interface notes, section Revisions.
