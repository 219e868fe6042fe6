Integration notes
=================

Morwong-TNL is delivered as one hard block for the SoC's top level, in two
revisions with the same outline, pins and supply. These notes give what you
need to place it, feed it and connect it. Figures come from the routed
design of run r22 (release 1.3), except where release 2.0's run r29 or
release 2.2's run r38 is named. Releases 2.1 and 2.2 place every signal pin
from release 2.0's pin file, so their pins are release 2.0's. Release 2.0 keeps
release 1.3's outline, supply pins, met5 tracks and each signal pin's side,
layer and edge range, but the pin placer, run on release 2.0's netlist, put
210 of the 237 signal pins at other places along their edge ranges, up to
248 um from where the pin table of releases 1.2 and 1.3 (written from run
r20) had them. The pin table is now release 2.0's (run r29). Release 1.3
keeps release 1.2's outline, pins, supply pins and met5 tracks, and its pin
table is the same. Release 1.2 kept release 1.1's outline, supply pins and
met5 tracks, but moved signal pins: the command pins on the west edge and
the scan and test pins on the north edge. Take the pin positions from the
pin table of the release that you integrate.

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
``morwong_tnl_<corner>.spef``       Extracted parasitics for each corner, with
                                    the kit's rules of that corner
``morwong_tnl_<mode>.sdc``          Constraints of the modes func, capture and
                                    shift, on the ss parasitics
=================================== =============================================

Take the respin's views (revision 1) unless the SoC is to ship without the
lighting change. Both revisions pass sign-off at the same limits. The SRAM
figures in every timing view rest on the kit's typical-only SRAM models,
derated, so treat them as estimates.

Each corner's SPEF is extracted with the kit's rules for that corner, as
sign-off extracts them:

================ ===================================== ==========
Corner           Rules file                            Total
================ ===================================== ==========
ss_100C_1v60     ``rules.openrcx.sky130A.max.calibre`` 587.5 pF
tt_025C_1v80     ``rules.openrcx.sky130A.nom.calibre`` 530.4 pF
ff_n40C_1v95     ``rules.openrcx.sky130A.min.calibre`` 466.2 pF
================ ===================================== ==========

The totals are the base's in run r22. The respin's, with 28 more nets,
are 588.1, 531.0 and 466.6 pF.

A comment under each file's header line names its rules file. The Liberty
view of a corner is written on that corner's SPEF. ``make views-check``
reads the views back against the routed DEF. It fails, among other
faults, where a SPEF names the wrong rules or where the total capacitance
does not fall by at least 2% from ss to tt and from tt to ff.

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
               (433 to 599 um from the south edge)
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

The layout places every signal pin from a pin file (``flow/pin_positions.txt``)
that ``scripts/pin_positions.py`` wrote from release 2.0's routed design
(run r29), so that a new netlist keeps release 2.0's pins, shape for shape.
The floorplan stage stops where the netlist and the file differ in a port,
and the floorplan check fails on any pin that is not at its place in the
file.

Power
-----

The supplies are ``VPWR`` and ``VGND``. Each supply pin of the abstract
has shapes on two layers:

======= ======== ==========================================================
Layer   Width    Shapes
======= ======== ==========================================================
met4    1.6 um   Vertical straps in pairs beside each SRAM edge and at about
                 55 um in the free columns
met5    3.2 um   Short horizontal straps across each SRAM's ring sides
                 (154 of ``VGND``, 156 of ``VPWR``), on the tracks below
======= ======== ==========================================================

The SoC's met5 grid must run horizontally over the block on these tracks,
measured from the block's origin:

======= ================================ ========= ==========================
Net     Centre of strap k (um)           Width     Tracks over the die
======= ================================ ========= ==========================
VGND    20.4 + 40.8 k                    3.2 um    k = 0 to 37
VPWR    40.8 + 40.8 k                    3.2 um    k = -1 to 37
======= ================================ ========= ==========================

The track of ``VPWR`` at k = -1 is centred on the south edge and covers
the die's lowest 1.6 um. The abstract blocks li1 to met4 over the whole
die and has no met5 obstruction, so your met5 straps on these tracks run
over the block and merge with its met5 pin shapes of the same net. Drop
via4 stacks wherever your met5 straps cross the block's met4 straps of the
same net. Note that the met4 obstruction covers the met4 pin shapes as
well, so these vias land on pin shapes inside it. No other met5 may enter
the block, and no SoC signal may cross it on any layer.

The block's static IR-drop figure is taken with feed points where these
tracks cross the block's met4 straps of the same net
(``scripts/power_sources.py`` lists them from the routed DEF), with 6 mW
added for each SRAM. The requirement's 3% per rail is the block's share.
Your own drop down to those crossings comes on top.

``make views-check`` reads the abstract back. It fails where a met5 track
over the die meets a met5 obstruction or a met5 shape of the other net, or
where a supply pin has no met5 shape on its own tracks.

Clocks and resets
-----------------

``clk`` (12.0 ns in the 83.3 MHz grade, 10.0 ns in the 100 MHz grade) and
``pclk`` (20.0 ns) are asynchronous. The block's clock tree starts at the
``clk`` pin at the northwest corner, so route the SoC's clock generator
output there. On the parasitics that sign-off extracts from release 2.2's
routed design (run r38), the clock reaches its last sink 3.16 ns after the
pin at ss, 1.82 ns at tt and 1.23 ns at ff, and the skew over all sinks is
0.33 ns at ss, 0.23 ns at tt and 0.16 ns at ff; the slowest clock pin reads
0.185 ns of slew at ss and 0.109 ns at tt. ``pclk`` reaches its last sink
1.98 ns after its pin at ss, with 0.21 ns of skew. The figures are the same
in both grades, since the tree does not depend on the period. The mean
arrival at the port registers was 2.87 ns at ss in release 1.2; it was not
measured again.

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
block's timing allows, against the clock of each interface. The 100 MHz
grade's figures are given where they differ from the 83.3 MHz grade's.
Release 2.2 is laid out to them but misses 10.0 ns inside the block by 0.085
ns, on three paths from and to the microcode SRAMs (see the README); the
ports meet these budgets in both grades, and the block closes every mode at
10.5 ns:

============================= ======= ================ ========== ==========
Ports                         Clock   func             capture    shift
============================= ======= ================ ========== ==========
``s_axis_*`` in, tready out   clk     5.4 ns (4.5 ns)  10.0 ns    10.0 ns
``m_axis_*`` out, tready in   clk     4.8 ns (4.0 ns)  10.0 ns    10.0 ns
APB inputs and outputs        pclk    10.0 ns          10.0 ns    10.0 ns
``rst_n``, ``presetn``        either  12.0 ns (10.0)   12.0 ns    12.0 ns
                                                       (10.0)     (10.0)
``scan_in``                   either  hold only        10.0 ns    10.0 ns
``scan_out``                  either  untimed          10.0 ns    10.0 ns
============================= ======= ================ ========== ==========

In the test modes both clocks run at 40.0 ns in both grades. The reset
figure is a maximum delay from the pin, independent of the clock's
latency, and equals one core period of the grade. The constraints of each
grade are in ``constraints/``: ``morwong_tnl_MODE.sdc`` for 83.3 MHz and
``morwong_tnl_100_MODE.sdc`` for 100 MHz.

Exceptions at the top level
---------------------------

The Liberty views model the mission mode, from the func constraints. An
exception that starts at a port shapes the model's checks at that port
and so stays in it, but the timing model drops exceptions given to or
through a port, and case analysis leaves only the arcs of the constant
value. A top-level run on the Liberty views must therefore add the
exceptions below itself. A run on the netlist and SPEF takes every one of
them from the block's SDC of the mode instead.

.. list-table::
   :header-rows: 1
   :widths: 8 24 16 24 28

   * - Mode
     - Exception
     - Ports
     - Reason
     - What the top adds
   * - func
     - ``set_case_analysis 0``
     - ``scan_en``, ``test_mode``
     - Scan is off and the reset synchronizers are in circuit
     - ``set_case_analysis 0`` on both pins, or tie them low. The models
       have no arc of either, and hold only while both are 0.
   * - func
     - ``set_false_path -to``
     - ``scan_out[7:0]``
     - The SoC reads ``scan_out`` only in the test modes
     - ``set_false_path -through`` the instance's ``scan_out`` pins. The
       models keep their clock-to-output arcs (from ``clk`` for bits 0 to
       6, from ``pclk`` for bit 7).
   * - func
     - ``set_max_delay 12.0 -ignore_clock_latency -from`` (10.0 in the 100 MHz grade) and
       ``set_false_path -hold -from``
     - ``rst_n``, ``presetn``
     - Asserted asynchronously and released through a two-flop
       synchronizer
     - Where no register of the pin's own clock drives the pin,
       ``set_max_delay 12.0 -ignore_clock_latency`` (10.0 in the 100 MHz grade) and
       ``set_false_path -hold``, both ``-to`` the pin. The models hold a
       setup check of the rising edge against ``clk`` (``rst_n``) or
       ``pclk`` (``presetn``), and no hold check.
   * - func
     - ``set_false_path -setup -from``
     - ``scan_in[7:0]``
     - Each bit reaches only the scan data pin of its chain's first flop
     - Nothing. The models hold hold checks only.
   * - func
     - ``set_max_delay 12.0 -ignore_clock_latency`` (10.0 in the 100 MHz grade) and
       ``set_false_path -hold`` between the clocks
     - None, inside the block
     - Every crossing ends in a synchronizer or in a register that a
       synchronized handshake enables
     - Nothing. No port has arcs of both clocks.
   * - capture, shift
     - ``set_case_analysis`` (``scan_en`` 0 or 1, ``test_mode`` 1), the
       reset and crossing exceptions of func, both clocks at 40.0 ns
     - Every port
     - The Liberty views cover the mission mode only
     - Every constraint of the mode, from the block's SDC of that mode,
       on the netlist and SPEF.

The arcs were read in the three Liberty views of the rebuilt release. In
each view ``scan_en`` and ``test_mode`` have no arc, ``scan_out[0]`` to
``scan_out[6]`` have ``rising_edge`` arcs from ``clk`` and ``scan_out[7]``
from ``pclk``, ``rst_n`` and ``presetn`` have a ``setup_rising`` arc with a
rise constraint alone and no hold arc, and every ``scan_in`` bit has a
``hold_rising`` arc and no setup arc. No multicycle path and no
``-through`` exception is set in any mode. Fifteen more inputs have no
arc because the logic does not read them: ``paddr[1:0]``, ``penable``,
``s_axis_tdata[31:24]`` and ``s_axis_tdata[59:56]``.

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
