Reset tree
==========

At 10.0 ns, capture and shift mode send ``rst_n`` straight through the core
synchronizer's bypass mux (``u_core_reset``, ``test_mode`` high) to 1,538
reset and set pins, spare flops included. The SDC bounds the path with
``set_max_delay 10.0`` from the pin. Before this change the flow left the
net to design and timing repair, which strung it through chains of
buffers. On the unchanged flow at the global route (trial rt0, placement
seed 1) the worst path ran from the pin through ten buffers to the mux at
(704, 37) on the south margin, and on through a tree of 298 buffers, up to
21 in series, to a spare flop::

    rst_n -> 10 buffers -> _33210_/A1 (mux2i) -> ... -> spare79_flop1/RESET_B
    capture: arrival 10.401 ns, slack -0.041 ns

The clock tree stage now builds the tree itself (``flow/reset_tree.tcl``)
once the clock tree stands and before repair. The step deletes the 309
buffers that repair had placed, so the spare cell stage still finds its
leaves on the repaired net, and every spare flop's ``RESET_B`` becomes a
sink of the new tree. A trunk of four buf_16 repeaters runs from the pin
along the north margin and down the free column at x 760 to the mux. An
inverter at the mux restores the polarity of the mux2i, which is sized up
to mux2i_4. The sinks are clustered by location into buf_12 leaves, the
leaves into buf_16 branches, both within one band or column, the branches
into buf_16 hubs and the hubs into taps. Each tap and hub is fed by a line
of buf_16 repeaters about every 700 um, through the free column that keeps
the leg to the far end shortest. The tree's cells and nets are then held,
so that repair cannot string chains back onto them. Held nets get no slew
repair, so the stage checks every net of the tree against 0.45 ns of slew
and its load limit, and stops if one fails. The first version of the tree
failed this check with seven nets, its hubs and the mux output, up to
0.90 ns after repair, and stopped the stage.

Both stages now print the worst reset arrival and slack at the slow
corner, from ``rst_n`` as in capture mode and from ``u_core_reset.stage2``
as in func mode, for example::

    global route: reset capture arrival 5.647 ns, slack +4.728 ns at spare84_flop1/RESET_B
    global route: reset func arrival 8.003 ns, slack +4.721 ns at u_state.command_word[62]$_DFF_PP0_/RESET_B
    global route: reset tree 318 nets, worst slew 0.439 ns (limit 0.45), worst load 19% of its limit, 0 failing

The func arrival includes the clock's insertion delay at the synchronizer.
The stage reports use the flow's SDC, in which ``test_mode`` is left free,
so that both mux inputs are timed. Separate timing runs on the global
route database with the capture, shift and func SDC files of the grade
gave the same figures to within 0.011 ns. ``presetn`` arrives at 2.2 ns in
capture mode and has a slack of +8.2 ns, so the APB reset keeps repair's
buffers.

Results
-------

All figures are from the global route stage at placement seed 1, with the
slow corner and global-route parasitics. Area is the standard-cell area
after the stage's area recovery.

=================================== ========== ========== ========== ==========
Trial                               rt0        rt1        rt2        rt3
=================================== ========== ========== ========== ==========
Reset tree                          none       first      by band    buf_12
Capture arrival (ns)                10.401     5.537      5.605      5.647
Capture slack (ns)                  -0.041     +4.855     +4.756     +4.728
Func arrival (ns)                   11.455     7.866      7.970      8.003
Func slack (ns)                     +1.226     +4.831     +4.754     +4.721
Worst slew on the tree (ns)         ..         0.426      0.461      0.439
Slow setup WNS (ns)                 -1.305     -1.759     -1.420     -1.472
Slow setup TNS (ns)                 -93.5      -161.3     -131.5     -105.2
Gcell edges over capacity           2,695      3,284      2,875      2,793
Cell area (um2)                     553,363    567,562    548,034    550,123
Reset tree cells                    309 [#]_   443        316        316
=================================== ========== ========== ========== ==========

.. [#] Buffers placed by repair between the pin and the sinks.

Trial rt1 clustered the whole die at once, and many leaves and branches
spanned a macro tier. Their nets ran over the macros, so the overflow grew
by 589 edges, mostly in channel A and over the macros. Clustering each band
and column apart (rt2) took out 127 cells and most of that overflow. In
rt2, one buf_8 leaf with 20 pins over 95 um of channel A reached 0.461 ns
of slew on the global routes. The leaves are now buf_12 (rt3), the
committed setting.

Open points
-----------

- Compared with rt0, rt3 still loses 0.167 ns of WNS and 11.7 ns of TNS,
  and has 98 more overflowing gcell edges. The worst setup paths were not
  examined to see whether the tree's cells or lines touch them.
- Only placement seed 1 was run. The second seed, the detailed route and
  the sign-off's parasitics were not run, so the 9.5 ns budget is checked
  on global-route estimates alone. Recovery in every mode on the routed
  design is still open.
- Before repair the mux output reaches 0.537 ns of slew, on its rising edge.
  Repair then sizes the cells in front of the mux, which are not held, and
  after repair the tree passes the check. The mux's own inputs are not
  checked by the tree's limit.
- The nor2 that takes the mux output at its own polarity stays on the mux
  net. It lies 2 um from the mux.

Later changes
-------------

On the placements that followed, with the sequencer's fetch muxes, the
check stopped the clock tree stage three times: the bypass mux's output
read 0.48 to 0.54 ns, following the slew of its select input, and 500 to
700 um lines up to 0.57 ns. The tree now holds and checks only the nets
that its own cells drive and leaves the mux's output to repair, carries the
mux's loads of its own polarity on a line of their own, places the line
repeaters every 400 um, and releases a held net that breaks 0.45 ns to
repair at the clock tree, at the global route and in each repair round of
the ECO stage (``runs/grade_rtl.rst``, ``runs/r25.rst``). In run r24 one
line forced round a macro still read 0.517 ns at its repeater on
sign-off's parasitics, before the ECO stage released such nets. On that
run's parasitics the reset's worst path in capture and shift had +1.86 ns
against the 10.0 ns bound.
