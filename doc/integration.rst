Integration notes
=================

Morwong-TNL is delivered as one hard block for the SoC's top level. These
notes give what you need to place it, feed it and connect it. Figures come
from the placed design of run r9_final and change with the layout until
sign-off.

Outline and pins
----------------

============== ===================================================
Item           Value
============== ===================================================
Die            2,235.6 by 1,675.5 um, origin at the lower left
Core           Equal to the die
Macros         Six 512x32 and two 256x32 SRAMs of the kit, inside
Routing        Signals on met1 to met4, supply on met4 and met5
============== ===================================================

============== ======================================================
Edge           Pins
============== ======================================================
West           Command stream (``s_axis_*``), beside channel B
East           Vertex stream (``m_axis_*``), beside the south margin
South          APB (``pclk``, ``presetn`` and the bus), middle third
North          ``clk`` and ``rst_n`` at the northwest corner, test
               pins (``scan_*``, ``test_mode``) on the west half
============== ======================================================

Signal pins are on met2 (north and south edges) and met3 (east and west
edges). Route the SoC's clock generator output to ``clk`` at the
northwest corner, since the block's clock trunk starts there.

Power
-----

The block's supply pins are its vertical met4 straps of ``VPWR`` and
``VGND``. The SoC's met5 grid must run horizontally over the block on these
tracks, measured from the block's origin:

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
share. Your own drop down to those crossings comes on top.

Clocks and resets
-----------------

``clk`` (12.0 ns) and ``pclk`` (20.0 ns) are asynchronous. Both resets are
active low, asserted asynchronously and released inside the block by
two-flop synchronizers. The block's port budgets count from the mean clock
arrival at its registers, so give ``clk`` and ``pclk`` the latency that the
block's timing views state.

Test
----

In test mode (``test_mode`` high) both clocks run at 40.0 ns and the reset
synchronizers pass ``rst_n`` and ``presetn`` straight through. Change the
resets only while both clocks are stopped. Eight chains run from
``scan_in[k]`` to ``scan_out[k]``: chains 0 to 6 on ``clk`` and chain 7 on
``pclk``. ``scan_out`` is read only in the test modes, and the block's
mission-mode timing leaves it untimed.

Respin
------

The metal-only respin changes mcon and met1 to met4 and their vias. Pins,
outline and every layer below mcon stay as in the base revision, so the
block drops into the same place.
