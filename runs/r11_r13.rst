r11 to r13: the first release runs of release 1.1
==================================================

A worktree of commit a95281e with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--record`` (run r11), and one of commit 73a9a4e (run r12),
whose only layout change was a report of the stage scripts, ran the same
through the ECO stage and was then stopped.

Repeatability
-------------

r11 and r12 gave byte-identical ``final.def`` and ``final.v`` from empty
folders. Before them, two runs of the backend from one placement of
release 1.0 gave identical final DEF and netlist, and a detailed route run
again from one global route gave an identical database. Every stage runs at
a fixed thread count (8 for the layout, 4 for the respin and the views).

Results
-------

Sign-off of the base ended FAIL with 26 checks passed::

    FAIL  electrical   28 of 29 items passed
            fail pending/*: nothing fails under the pending row morwong_tnl*:electrical: remove the row
    FAIL  clocks       24 of 25 items passed
            fail pending/*: nothing fails under the pending row morwong_tnl*:clocks: remove the row
    OPEN  goals        3 of 4 items passed
    figures: ... setup_slack_ns=0.17351 hold_slack_ns=0.11347

Both failures are rows of ``signoff/pending`` that no longer had a miss
under them: the slew, load and clock-pin slew misses of release 1.0 were
gone. The project's clock check on sign-off's parasitics passed at every
corner (insertion 3.260 ns and skew 0.455 ns at ss, 1.866 and 0.295 ns at
tt, 1.258 and 0.206 ns at ff; the flow's own extraction read 3.333 and
0.515 ns at ss).

Two own checks failed, which the later runs answered as follows:

* spare check: 132 groups held 2.92% of the routed cell area, against at
  least 3%. The reach sets the count of groups, and the cell area grew 11%
  after the spare stage, so the small groups gained two inverters, an or2
  and an xor2, and the status register a third extra group: 3.11% in
  run r14.
* floorplan check, bands: the slot ended at 73.1% against its 70% limit,
  from 64.9% at placement. At 0.57 placement density the same flow gave
  60.2% placed and 67.6% routed (trial t9). Run r13, at 0.58 with the
  larger spare groups and the probe cells barred from repair, did not close
  its detailed route (1,079 markers after 29 iterations, all within 200 um
  of ``ucode_lo``'s port 0 face in channel A) and was stopped. Run r14, at
  0.57, closed it with the slot at 68.0% and channel B at 65.2% against
  65% (``runs/r14.rst``).

The rows of ``signoff/pending`` for electrical, clocks and the clock
insertion were taken out in commit 73a9a4e, which r12 and r13 ran.
