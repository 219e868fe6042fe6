Channel B: what grows there, and the trials that set the floorplan of release 1.2
=================================================================================

Release 1.1 (run r14) ended with channel B at 65.2% of its free area
against the floorplan check's 65%, and the slot at 68.0% of its 70%. This
record takes channel B's growth apart by stage and part on r14, and lists
the trials that led to release 1.2's band heights and placement density.

Growth by band on r14
---------------------

``make growth`` (scripts/growth_report.tcl, scripts/growth_bands.py) reads
each stage's database and sorts every cell by the band that its centre
lies in and by part, as the floorplan check counts it (fill and taps left
out). "resized" is synthesized logic that repair gave another size, and
the density is of the band's free area (its box less the macros). The
table below is its output on r14's stages (``make growth
LAYOUT=<r14's layout folder>``)::

    Part (um2)                         6_detail_place  7_spares     8_cts 9_global_route 10_detail_route    11_eco
    logic                                      64,436    64,436    63,978         63,975          63,975    63,975
    resized                                    20,888    20,888    20,186         20,173          20,173    20,173
    tie                                            71        71        75             75              75        75
    scan_buffer                                 1,239     1,239       905            905             905       905
    repair_slew                                 7,428     7,428     7,296          7,362           7,362     7,455
    repair_timing                              15,639    15,639    19,356         19,329          19,329    19,329
    repair_remap                               12,177    12,177    13,223         13,220          13,220    13,220
    spare                                                 2,212     2,243          2,243           2,243     2,243
    clock_hub                                                         926            926             926       926
    clock_branch                                                    1,265          1,265           1,265     1,265
    clock_leaf                                                      1,042          1,042           1,042     1,042
    clock_gate_copy                                                 8,581          8,581           8,581     8,581
    clock_delay                                                       886            886             886       886
    port_buffer                                                       150            150             150       150
    macro_pin_buffer                                                                   8               8         8
    hold                                                              510            903             903     1,181
    antenna_diode                                                                     23              25        28
    antenna_buffer                                                                    30              34        34
    total                                     121,877   124,089   140,621        141,095         141,102   141,474
    density of the free area                    56.2%     57.2%     64.8%          65.0%           65.0%     65.2%

The cells added after placement, by what they serve (the unit that most of
the named loads of the cell's net belong to, buffers and inverters
followed through; "top" is synthesized logic that flat synthesis left
without a unit name, "clock_tree" the tree's own cells)::

    clock_gate_copy      u_out          4,527
    clock_gate_copy      u_seq          2,838
    repair_timing        u_out          1,755
    clock_branch         clock_tree     1,265
    repair_timing        top            1,242
    spare                (spare groups) 2,244
    clock_leaf           clock_tree     1,042
    clock_gate_copy      u_array          991
    clock_hub            clock_tree       926
    repair_remap         top              913
    clock_delay          clock_tree       886

What grows, and where it belongs
--------------------------------

- Channel B grows by 19,600 um2 from placement to the routed design, 9.0
  points of its free area. 16,500 of it comes at the clock tree stage: the
  gate copies (8,581, for the output unit's and the sequencer's registers
  that stand in the band), the tree's hub, branches, leaves and delay cells
  (4,119; the hub stands in channel B by design) and repair after the tree
  (4,700 of timing buffers and remapped gates). Spares add 2,200 and hold
  buffers 1,200.
- The gate copies and repair serve the logic in the band itself: each copy
  stands at the middle of its flops, and the repair buffers sit on the
  band's own nets. They are already with the logic that they serve.
- The slot grows the same way, from 60.2% to 68.0% (gate copies 8,581,
  the tree 3,368, spares 3,277, repair 5,000).
- The north margin ends at 7.5% of its 40%: 56 um of height that holds
  little logic, since the north tier's faces have few drivers there.

Trials
------

Each trial is release 1.1's flow with the change named; every one from
trial t1 on carries the rule for macro inputs (flow/macro_inputs.tcl).
These are release 1.2's trials, not release 1.1's t2 to t9. Their settings
are in runs/trials (b50, b65, b70, h1 to h6), each naming the commit that
it ran at; t1 to t3 are commits fb85d6b, f2c452d and 0f8a09c. "CB"
is channel B, "placed" the detailed placement, "GR" the global route, and
"routed" the design after the ECO stage, each as the floorplan check
counts it. Overflow is gcell edges over the adjusted capacity at the global
route (r14: 1,042), and WNS the flow's setup slack at ss on the global
routes (GR) and on the ECO's extraction (routed).

===== ======================================= ============== ============== ======== ========= ==========================
Trial Change                                  Placed CB/slot GR CB/slot     Overflow GR WNS    Routed
===== ======================================= ============== ============== ======== ========= ==========================
r14   release 1.1 (bands 56/98/107/56, 0.57)  56.2 / 60.2    65.0 / 67.9    1,042    -0.048    65.2 / 68.0, +0.149 ns
t1    macro inputs buffered at the pin        as r14         65.4 / 67.9    1,105    +0.101    65.6 / 68.1, -0.096 ns
t2    t1, gate copies split at whole clusters as r14         65.3 / 68.0    1,263    -0.039    65.4 / 68.1, -0.011 ns
t3    t2, drivers moved to the pin            as r14         65.1 / 67.9    1,335    -0.034    65.3 / 68.1
b50   t1, channel B held to 50 while placing  36.3 / 63.8    -              -        -         stopped: slot 71.1% after the tree
b65   t1, channel B held to 65                39.9 / 67.9    -              -        -         stopped in spares; margins 44/53% placed
b70   t1, channel B held to 70                46.5 / 60.8    51.7 / 67.9    2,585    -0.797    channel A 64.0% at GR
h1    CB +13.8 um from the north margin, t3   51.9 / 62.0    60.9 / 69.8    1,028    +0.084
h2    h1, slot held to 90                     54.3 / 56.0    62.9 / 63.0    1,978    -0.565
h3    h1, slot held to 80                     59.9 / 52.2    67.9 / 58.7    3,655    -0.522
h4    heights of h1, density 0.55, copies 1.1 53.6 / 60.7    62.2 / 67.9    1,323    -1.395
h5    heights of h1, density 0.53, flow t3    53.9 / 57.3    62.2 / 64.1    1,959    -1.868
h6    heights of h1, density 0.56, copies 1.1 51.9 / 60.4    62.3 / 68.0    965      -0.312    62.6 / 68.1, +0.109 ns
===== ======================================= ============== ============== ======== ========= ==========================

- Splitting a gate's flops at whole clusters of eight (t2) took 107 of the
  878 copies away, 1,260 um2 in channel B, but repair after the tree added
  as much again there and in the slot, and the detailed route ran 15
  iterations where t1 ran 10. It is not kept.
- Holding channel B below the placement density (b50, b65, b70) moved its
  logic into channel A and the slot, or into the margins, and cost routing
  and timing out of proportion: the logic there serves the band's five
  faces. Holding the slot (h2, h3) did the same to channel B.
- Channel B two rows of the 6.9 um macro grid taller, taken from the
  nearly empty north margin (h1), kept its logic and left room for the
  tree and repair, with the least overflow yet; the placer then drew more
  logic into the slot, which a placement density of 0.56 (h6) brought back
  to release 1.1's figure. Below 0.56 the global route's timing fell apart
  (h4, h5).
- b65 and h4 stopped in the spares stage, which found the core reset's
  bypass mux only behind buf cells; repair had put other buffers there.
  The stage now follows any buffer or inverter (commit bd395d7).

Release 1.2 takes h6: band heights of 42.0, 97.9, 121.2 and 56.0 um from
the north margin down, and placement at 0.56. Its release run is recorded
in runs/r15.rst.
