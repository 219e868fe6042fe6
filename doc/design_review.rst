Design review
=============

The plan of Morwong-TNL was reviewed before design work by readers who had
no part in it and worked concrete cases through it. A second reading of the
plan against the requirements added the cases D1 to D6. The table keeps
each fault that held, the fix that the design carries and the run that
shows it. Bench runs are the ``+test`` runs of ``tb_morwong_tnl``. Layout
runs are recorded under ``runs/``.

Serious
-------

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - R1
     - Copying a whole version when it opens raced with later state writes,
       marked half-written rows as valid and copied rows that were never
       written, so a second draw read stale words with bad parity.
     - A base slot and seven delta slots with written-row masks, merged
       into the base when the older version retires. A row counts as
       written only after its second beat. The base is cleared after
       ``rst_n``.
     - Bench runs ``versions`` (state write next to a merge, unwritten row
       read by the second version) and ``protocol`` (half-row packet).
   * - R2
     - Copying 128 words per version made small draws with one matrix
       change cost about 21 cycles per vertex against 4.
     - Only written rows are merged, two cycles a row.
     - Bench run ``small_draws`` prints cycles per draw.
   * - R3
     - The output unit had no path to the viewport and color rows, and
       reading them per draw mapped the last vertices of one draw with the
       next draw's viewport.
     - Rows 7 to 9 are read when the DRAW header arrives into a per-draw
       constant queue whose head advances after the draw's last vertex.
     - Bench run ``viewport`` (two draws that differ only in viewport and
       color).
   * - R4
     - No halted state, so a DRAW before microcode was loaded ran random
       code and a 64-bit instruction written as two APB words could issue
       half new.
     - RUN resets to 0 and gates the start of a vertex. Microcode is
       written only while RUN is 0 and the sequencer is idle, both halves
       in one core cycle, else the access ends with ``pslverr``.
     - Bench run ``apb``.
   * - R5
     - A reset of one domain alone left the other end of a handshake in a
       state that gave a false acknowledge or wrote zero to address 0.
     - Both ends of each handshake are reset by either reset,
       synchronized. Holding registers are not reset. An access to a core
       in reset ends at once with ``pslverr``.
     - Bench runs ``reset_core`` and ``reset_apb``, with an access in the
       first cycle after each reset.
   * - R6
     - A clear-on-read strobe that reached the core cycles after the
       snapshot erased events that happened in between.
     - At the snapshot edge only the captured sticky bits are cleared.
     - Bench run ``apb`` (parity error moved around the snapshot).
   * - R7
     - A perpendicular light (N·L = +0) kept part of its specular term in
       the respin, and eight bright lights wrapped the accumulator.
     - The respin net is "sign set or value zero". The light accumulator
       saturates. The saturation tap is any channel above 1.0.
     - Bench run ``lights``.
   * - R8
     - The sizing rule could choose three lanes, which needs two passes per
       row and misses the latency.
     - LANES is 2 or 4, checked at elaboration.
     - Synthesis at both values, bench figures at the chosen one.
   * - R9
     - The first band plan crowded channel A to 70% while the middle slot
       ran at 32%.
     - Bands are sized from the first synthesis for at most 65% local
       density.
     - Per-band density and congestion at global placement, held by the
       floorplan check in CI.
   * - R10
     - SRAM pins lie on all four faces, with only routing margin on some,
       and the address pins allow 0.04 ns of transition.
     - Driver rows on every face with pins, drivers at the pins, the pins
       listed under ``[[timing.macro_pin]]``, the read-address route
       counted in the issue budget.
     - Slew and slack reports at placement, sign-off's electrical check.
   * - R11
     - The SRAM rings can be reached only by via4 from met5, so met3 straps
       left every SRAM off the grid.
     - Short met5 straps over each SRAM's ring sides on the SoC's met5
       tracks, joined to the met4 straps.
     - The first power grid run (``check_power_grid`` on each net).
   * - R12
     - Spare groups only in the channels left cells in the middle slot
       over 200 um from a group.
     - The spare grid covers every placeable region.
     - The spare-distance script after placement.
   * - D1
     - A delta slot reused while vertices of the oldest draw still wait
       gave them a newer draw's state, because eight live versions cannot
       be told apart by seven slot numbers.
     - Vertices carry a version number modulo eight, separate from the
       slot. The lookup searches only deltas newer than the base version
       and not newer than the vertex's own.
     - Bench run ``versions``.
   * - D2
     - Two draws on one version: the merge of the next version started when
       the first retired, so the second drew with the newer transform.
     - Vertices are counted per version, and the merge waits until the base
       version has none queued and the parser is not inside one of its
       draws.
     - Bench run ``versions``.
   * - D3
     - Clearing RUN in mid-vertex either blocked microcode loading for good
       or resumed the vertex in a new program.
     - RUN gates only the start of a vertex. A started vertex finishes, and
       the sequencer then reports idle. A ``presetn`` alone acts the same.
     - Bench runs ``apb`` and ``reset_apb``.
   * - D4
     - The saturation tap was set by every opaque vertex (alpha exactly
       1.0) and by idle pipeline data.
     - The tap is any channel strictly above 1.0, qualified by the output
       unit's valid.
     - Bench runs ``lights`` and ``arith`` (channels exactly 1.0).
   * - D5
     - Synthesis would remove the reserved status bit's snapshot flop and
       read path, which the respin needs.
     - The reserved bit's snapshot flop is fed from a kept net tied low, so
       it and its read path survive synthesis. Spare flops have a reset.
     - The synthesis script, which stops when a respin point is missing
       from the netlist, and sign-off's equivalence of the routed netlist.
   * - D6
     - A DRAW without vertices never retired, so later versions were never
       merged and the stream stopped once all delta slots were live.
     - A DRAW without vertices seals its version and takes no descriptor
       and no constant-queue entry.
     - Bench run ``versions`` (more than eight empty draws in succession).

Minor
-----

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - R13
     - At LANES 4 the output buffer fills and drains at the same rate, so
       a stall stretched every later vertex, and the output unit offered
       two words at once to a one-word port.
     - A two-word holding register at the buffer's write port, from which
       a beat that nothing in the buffer precedes moves straight to the
       output register. The interface states how a stall extends latency.
     - Bench run ``backpressure`` (an 8-cycle gap in ``m_axis_tready``, and
       stalls of 1 to 10 cycles at four offsets under sustained load).
   * - R14
     - Issuing the w row late missed the latency budget.
     - The w row is the first instruction of the position-only program,
       issued in the cycle in which the last position beat arrives.
     - Bench run ``latency``.
   * - R15
     - The SRAMs have only a typical view at 25 C, so no half-cycle read
       figure at the slow corner can be trusted.
     - None within the kit. Figures that rest on the SRAM views are marked
       as estimates.
     - None can decide it with the kit's views.
   * - R16
     - Insertion from the northwest corner to the far corner came near the
       3.5 ns cap.
     - A placed trunk with repeaters about 1 mm apart on met3 and met4.
     - A trunk-only run at the first floorplan.

Floorplan review
----------------

The floorplan that replaced the three-row grid was read by a reviewer who
had only the requirements and the new floorplan and clock tree sections,
and who worked cases against the budgets with the kit's views. The table
keeps each case that held and what the design does about it. Layout runs
are recorded under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - Id
     - Case
     - Fix
     - Covered by
   * - F1
     - The 67 vertex pins did not fit beside a 32.6 um south margin, which
       has 48 met3 tracks at the east edge.
     - The south margin takes the pins' 46 um of tracks in its share, the
       pins may rise 100 um above it, and the east margin beside ``obuf``
       is 50 um.
     - Runs c1_u28 and c3_final (the detailed route closes). Floorplan
       check, item ``pins``.
   * - F2
     - The region limits were not reasoned, and with 1.3 times growth from
       placement the slot and channel B passed them.
     - Each limit now follows the region's traffic, and the regions are
       judged on the routed design as well as at placement. The placed
       design already holds the repair: routing added about 9% more.
     - Floorplan check, item ``bands``, on the placed and the routed DEF.
   * - F3
     - The band shares did not follow the stated rule of face pins.
     - The shares are derived again from the face pins, the lanes' logic
       and the vertex pins' tracks, and the text gives each figure.
     - Specification, section Floorplan.
   * - F4
     - Most of each read port's address sits at the port 0 end, so the
       read addresses of bank0, bank1 and ``ucode_hi`` reach the north
       margin, about 1.1 to 1.3 mm from the sequencer.
     - None needed: the issue decision meets setup at the slow corner with
       these wires.
     - Sign-off, check ``slack``.
   * - F5
     - The clock tree's hub in the middle of the slot left the north
       margin's sinks about 1.3 mm away.
     - The hub stands in channel B above the slot's middle, and the tree
       is balanced on the double-width wires that it is routed with.
     - Clock check on sign-off's parasitics: skew 0.63 ns at ss, and the
       insertion of 3.63 ns at ss open in release 1.0. Release 1.1 feeds
       the north tier and channel A from the trunk (G5): 3.33 ns and
       0.64 ns at ss (run r14).
   * - F6
     - The half-cycle bank read cannot be judged at the slow corner,
       because the kit gives the SRAMs only at 25 C.
     - As R15: every figure that rests on the SRAM views is an estimate.
     - None can decide it with the kit's views.
   * - F7
     - 28.1% is not the required 46%.
     - None: no arrangement routed at 46%, nor the bank port units' trial
       from 46% down to 29%. The miss is listed as open.
     - Runs a0_u46, f1_u46, f2_u46, f2t_u28, f2t_u30, and f2p_u46 to
       f2pv_u29 (``runs/area_attempt.rst``).

Review after release 1.0
------------------------

The plan's review after release 1.0 raised these cases against the
released floorplan and flow. The table keeps each one with what the design
does about it and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - Id
     - Case
     - Fix
     - Covered by
   * - G1
     - With a shared write bus and constant path alone, about 198 nets
       would still cross the north tier at 46%, 78% of its 255 tracks,
       against a target of 70%.
     - The trial kept the two-word bus, sent microcode loads over it, and
       turned ``ucode_hi``'s port 0 face away from the north margin, which
       took 130 nets off the north tier and 69 off the middle.
     - Runs f2p_u46 and f2pv_u46 (``runs/area_attempt.rst``): 595 and 391
       nets across the north tier, 204% and 153% of its tracks. The change
       did not become the base.
   * - G2
     - The traffic count took a net as crossing a tier only when its pins
       lay above and below it. A net from the slot to a pin near a tier's
       top (``bank_rd_addr[5]`` to bank0's ``addr1[5]``) fills a gap track
       for most of the tier's height and was not counted.
     - Crossings are counted by the vertical extent of each net's wiring
       inside each free column, buffers joined, and checked against the
       global router's guides and the routed wires across each tier's
       middle.
     - ``make traffic`` and ``make traffic-final`` on the rebuilt release
       layout (``runs/traffic_count.rst``): 361 to 372 nets cross the north
       tier and 428 to 443 the middle tier, not 78 and 47.
   * - G3
     - At 65% in the bands, 70% in the slot and 25% in the gaps, the 46%
       core holds 1.33 times the netlist, while both passes grew 1.42 and
       1.45 times, which those densities allow only at about 42%.
     - The growth is budgeted by part and stage from the rebuilt release
       layout, with the parts that can shrink (clock gate copies, their
       size, the spare share).
     - ``make growth`` (``runs/growth_budget.rst``): 1.497 times as built,
       1.454 with every shrinkable part cut, 39.8% to 41.1% allowed.
   * - G4
     - Sending the twelve constant words one a cycle would hold the reader
       15 cycles a draw and cut a stream of two-vertex draws by 47%.
     - The trial's constant path carries two words a cycle, and the reader
       is released at its third read.
     - Bench run ``small_draws`` on the trial patch (``runs/area_rtl.rst``):
       24.09 cycles a draw against 24.00, the first draw 26 cycles and every
       later one 24.
   * - G5
     - One clock tree read 2.48 ns of insertion on the flow's extraction
       and 3.63 ns on sign-off's, which rules 11% apart cannot explain.
     - The flow's clock check extracted without reading the SPEF back, so
       the timer saw no wire on any net (48,732 drivers unannotated). Every
       stage now extracts with the kit's rules of its corner and reads the
       SPEF back, the estimates are fitted to that extraction, and the tree
       takes the north tier and channel A from the trunk.
     - Correlation table in ``runs/correlation.rst`` (estimate, flow
       extraction and sign-off by stage of the tree), and the clock check
       on sign-off's parasitics beside the flow's own figure.

Review after release 1.1
------------------------

The plan's review after release 1.1 raised these cases against the area
recovery of release 1.3. The table keeps each one with what the design
does about it and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - Id
     - Case
     - Fix
     - Covered by
   * - H1
     - Clock gate copies of 8 to 16 sinks break the clock-pin slew:
       ``sdlclkp_4`` reaches 150 ps at tt at about 47 fF, sixteen
       ``sdfrtp`` clock pins are 39 fF before any wire, and the flow's
       0.2 ns rule at ss is crossed at 36 fF.
     - Copies stay at eight sinks within 100 um at most, as in release
       1.2, and no area is counted from them: the copies are the same
       20,292 um2 in release 1.3.
     - Run r22 (``runs/r22.rst``): clock-pin slew 129.2 ps at tt
       (sign-off), insertion 3.23 ns and skew 0.50 ns at ss on sign-off's
       parasitics. At ss one sequencer word's clock pin reads 0.222 ns,
       over the 0.2 ns named here, behind a gate copy that release 1.2
       had too (0.226 ns on the flow's extraction in both). Release 2.0
       keeps six flops a copy within 100 um and adds the last-fix stage:
       on the routed design a copy whose flops read over 0.19 ns on the
       flow's extraction is split in two, and a buffer or inverter over
       it takes the next drive. Run r29's clock check on sign-off's
       parasitics reads the clock pins at 0.189 ns at most at ss
       (``runs/r29.rst``): closed.
   * - H2
     - Area recovery takes the slack that the metal-only respin needs; a
       metal-only change cannot resize a cell to win it back.
     - The cells of the respin's cones (lane 2's product exponent bits to
       the adder tree's first level, the diffuse-condition register and
       the logic before it, the logic into ``color_over_one``) are held
       by ``set_dont_touch`` while area is recovered, and every stage
       from placement on prints the cones' worst slack. The layout tool's
       slack spending, which cannot be held off them, is not used: it
       took 0.63 ns off lane 2's cone (trial a1).
     - Trial a2's respin stage (``runs/area_recovery.rst``) and run r22's
       respin: lane 2's exponent, the diffuse copies and the flag against
       release 1.2's.
   * - H3
     - Cuts can start timing-driven placement further from closure, and
       repair then adds more than the cut saves.
     - Each cut ran on the 28.1% floorplan with its placement before and
       after repair recorded. The kept cut acts after placement and
       leaves it as it was. Release 1.2's own placement begins at -4.816
       ns and 811 failing endpoints, against r14's -2.495 ns and 645, so
       the rule's comparison with r14 is unmet by the base itself.
     - ``runs/area_recovery.rst``: placed timing before and after repair
       for every cut and step, each utilization step on two or three
       placements.
   * - H4
     - A looser transition limit judged at placement lands higher once
       routed, and raising the design-wide limit loosens the SRAM pins
       that sign-off holds to the SDC's limit.
     - The SDC's timer takes no transition limit on pins, instances or
       nets, so the SRAM pins cannot keep 0.5 ns apart from the rest, and
       the design-wide limit stays at 0.5 ns.
     - ``runs/transition_limit.rst`` (the SDC probe), and run r22's
       electrical check with the 172 listed SRAM pins held to the SDC's
       limit.

Review of the 100 MHz grade
---------------------------

The plan's section on the 100 MHz grade was reviewed against release
1.3's records, the specification, the RTL and the constraints before
design work on the grade. Release 2.0 lays the block out at 10.0 ns and
misses that period by 0.298 ns at ss in mission mode on sign-off's
parasitics, which stays listed; it closes every mode at 10.5 ns in both
revisions (``runs/r29.rst``). The table keeps each case with what
the design does about it and the test or run that covers it. The grade's
runs are recorded in ``runs/g0_baseline.rst``, ``runs/grade_rtl.rst``,
``runs/reset_tree.rst``, ``runs/grade_routing.rst``, ``runs/r25.rst``,
``runs/r28.rst`` and ``runs/r29.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - Id
     - Case
     - Fix
     - Covered by
   * - J1
     - The 448 ``u_state.mask`` endpoints that fail before repair are the
       version table (the written-row masks of the seven delta slots, 7 by
       64), not mask registers at the banks' ``wmask0``, which are tied
       high. Release 1.3's area recovery record named them wrongly.
     - The record is corrected. The table's set and clear enables were
       registered beside it in two forms, both with the change edges
       kept. Each took the table out of the placement's failing
       endpoints (443 to 68 on seed 1), but neither ended better at the
       global route on either seed, so the table keeps release 1.3's
       logic.
     - ``runs/grade_rtl.rst`` (placed endpoints by group and the global
       route on two seeds for both forms), and a shadow copy of the table
       compared every cycle in all twelve bench runs, which was not
       committed.
   * - J2
     - A pick of the version made once at fetch goes stale: the first
       vertex after a matrix change, and a merge that frees a slot which
       the parser reopens while a lit vertex's row read waits.
     - No pick is held. The lookup is made again every cycle from the
       present tables, and the slots a vertex can see are registered at
       its pickup from its own version, so no cycle is added and the
       latency stays 24 cycles at LANES 4.
     - The ring case's stale-pick tail (``tests/cases/README.rst``): a
       sequencer that holds the slot picked at fetch fails the versions
       run on it, and passed every run before. Bench ``latency``: 24
       cycles.
   * - J3
     - In capture and shift ``rst_n`` reaches every flop under the
       grade's 10.0 ns bound, and release 1.3's reset net, strung by
       repair, arrives at 10.8 ns.
     - A placed reset tree from the pin and the bypass mux, built at the
       clock tree stage and held against repair
       (``flow/reset_tree.tcl``).
     - ``runs/reset_tree.rst``; the reset arrival in capture and func at
       every stage from the clock tree on. Run r24's sign-off under the
       100 MHz grade passed capture and shift, the reset's worst path
       with +1.86 ns against the bound on sign-off's parasitics (period
       scan). One line repeater's input read 0.517 ns there, over the
       0.5 ns limit. The last-fix stage on the routed design releases
       such nets to repair, which buffered that line and added 0.62 ns to
       the capture arrival on the flow's extraction (8.49 to 9.11 ns);
       capture and shift pass in the release run (``runs/r29.rst``).
   * - J4
     - The respin's paths fall below zero at 10.0 ns on release 1.3's
       base, and a metal-only change cannot move the registers that its
       inverter chains join.
     - The base places the status snapshot bit beside
       ``color_over_one``'s driver and the diffuse-condition registers
       beside lane 2's exponent product registers, where spare groups
       stand, before legalization.
     - Open at 10.0 ns. On run r24's base the respin stage found no spare
       inverter near the diffuse register and stopped. The last-fix stage
       now adds spare groups of logic cells beside the diffuse register's
       input driver and ``color_over_one``'s driver, which it gives its
       strongest drive, and the respin carries the take signal to the flag
       on a chain. On the release base the respin stage reads, at ss on
       the flow's extraction at 10.0 ns, lane 2's exponent -0.159 ns, the
       diffuse copies -0.255 ns and the flag +3.672 ns: the flag meets
       0.2 ns, the other two do not. Sizing the exponent paths in the base
       toward 0.65 ns did not route (``runs/r28.rst``). On sign-off's
       parasitics at 10.0 ns only two base endpoints miss in the respin,
       so both paths meet zero there; at 12.0 ns the period adds 2 ns to
       each, and the respin's timing meets the 83.3 MHz grade (``runs/r29.rst``).
   * - J5
     - All microcode and bank read address pins fail before repair, and
       the fetch address waits for the grant, which waits for both
       contexts.
     - Each microcode port's address is chosen among registered
       candidates by a mux of its own at the macro, so that only the
       grant crosses, and the read-conflict check no longer reads the
       version table at the written row.
     - ``runs/grade_rtl.rst`` (trial tB against g2 at the global route),
       and bench ``workload``: 24.37 cycles a two-light vertex at LANES
       4, as before.

Closing 10.0 ns after release 2.0
---------------------------------

The plan's section on closing 10.0 ns after release 2.0 was reviewed
against release 2.0's records, the sequencer RTL, the floorplan settings
and the respin stage. The RTL change and the held pins are in; no layout
of them has reached sign-off yet, so release 2.0 stays the release
(``runs/row_update.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - Id
     - Case
     - Fix
     - Covered by
   * - K1
     - One placed group of both contexts' row registers cannot sit at
       both faces of ``ucode_hi``, which carry the two ports' read data
       400 um apart.
     - Each context's row register and candidates placed at its own
       port's face, with the lookups free.
     - Tried as trial t5 on both seeds and not kept: context 1's macro
       read gains 0.11 ns, its lookup family loses 0.73 ns
       (``runs/row_update.rst``, ``runs/trials/row_faces.patch``).
   * - K2
     - The light offset steps by 5 modulo 64 past 35, which a candidate
       over 0 to 35 gets wrong, and the bench never selects the stepped
       candidate.
     - Both sums are exact for every 6-bit offset.
     - ``make sequencer-equivalence``: the sequencer equals release 2.0's
       register by register, and ``sequencer-equivalence-test`` (offset
       stepping by 4) differs. The bench's cases share one microcode file
       at the case root, so a case cannot carry a program whose loop does
       not end the pass; the proof stands for the stepped candidate.
   * - K3
     - At a pickup the macro's data is the next word or nothing, not the
       waiting instruction's row.
     - The pickup candidate is the instruction register's row, unless the
       word is captured at the same edge.
     - The bench's latency run (24 cycles) and the sequencer proof.
   * - K4
     - The respin's gate extends the adder stage in front of it, and its
       paths miss review J4's 0.2 ns at 10.0 ns.
     - The two-stage adders add in their second stage.
     - The respin cone through lane 2's exponent reads +2.249 ns at the
       global route against r29's +0.283 ns; the respin stage itself was
       not run on a new base.
   * - K5
     - Shared leaf buffers or a later capture clock cannot give the
       0.298 ns without taking it from the reverse path.
     - No gain is counted from skew; the RTL change alone recovers it.
     - ``runs/row_update_baseline.rst`` gives both directions with their
       clock arrivals; on seed 2 at the global route the lookup family
       reads +0.393 and -0.043 ns against -0.196 and -0.561 ns.

