Correlation of the flow's parasitics with sign-off's
=====================================================

Sign-off extracts the routed design afresh with the kit's rules derived
from Calibre (maximum at the slow corner, minimum at the fast) and the
kit's via resistances. Release 1.0's flow extracted with the platform's
nominal rules, and its clock check and detailed-route report timed the
design without reading the SPEF back, so the timer saw no wire on any net.
The tables below compare, on one routed design, the figures that the flow
and sign-off give, before and after the changes of release 1.1.

The design is run c3_final rebuilt from commit 1429b73 with an empty build
folder (``build/runs/c3_final``), whose sign-off figures equal those of the
release run (setup +0.2397 ns, hold +0.0827 ns). All figures are at the slow
corner (ss, 1.60 V, 100 C) in mission mode. ``scripts/clock_stages.tcl``
gives the clock arrival by stage of the tree, and ``scripts/correlate.tcl``
the slack and arrival at the 150 endpoints with the least slack on
sign-off's parasitics and the wire capacitance of 30 signal nets (the 15
longest and 15 drawn at random between 300 and 1,000 um).

Clock tree
----------

Mean and latest arrival at the 6,591 ``clk`` sinks, and the mean at the
output of the hub inverters and the leaves.

=============================================== ======== ======== ======== ========
Parasitics                                      Hub      Leaf     Sinks    Latest
=============================================== ======== ======== ======== ========
Sign-off's extraction                           2.632    3.345    3.269    3.627
Flow, platform rules, SPEF not read back        --       --       --       2.481
Flow, platform rules, SPEF read back            2.562    3.242    3.186    3.526
Flow, kit's maximum rules (release 1.1)         2.655    3.370    3.296    3.648
Placement estimate, platform figures            2.752    3.401    3.385    3.538
Placement estimate, fitted figures (1.1)        2.656    3.284    3.267    3.444
Global-route estimate, platform figures         2.941    3.769    3.602    4.251
Global-route estimate, fitted figures (1.1)     2.830    3.635    3.485    4.122
=============================================== ======== ======== ======== ========

The 1.15 ns between the flow's figure and sign-off's came from the flow
alone: extraction without the SPEF read back left 48,732 drivers
unannotated, so the clock check timed the tree with pin loads only. Read
back, the platform's rules come within 3% of sign-off, and the kit's
maximum rules within 0.8% on the mean and 0.6% on the latest sink.

The placement estimate, which balances the tree, matches sign-off's mean
within 0.1% once fitted, but its latest sink is 5% early. By region, the
sinks of the north tier and margin reach sign-off 0.33 to 0.41 ns later
than the estimate, against 0.08 ns in the slot. The cause is in the routes:
the hub nets to the north ran 290 to 440 um of their length on met2
(``clock_hub69_net``: 438 um on met2 beside 1,049 um of double-width met3,
0.94 kohm in all), which the estimate prices as wide met3 and met4. Release
1.1 routes the clock nets first, so that they keep to the met3 and met4 of
their guides, and feeds the north tier and channel A from the trunk (see
the clock tree record in ``runs/clock_tree_1_1.rst``).

The global-route estimate stays 7% over on the mean and 14% on the latest
sink, because the guides of clock nets run 1.3 to 1.5 times their routed
length (routed over guide length: hub nets 0.66, branches 0.75, leaves
0.77). No flow step balances the tree on it.

Signal paths and nets
---------------------

=============================================== ============ ============ ============ ============
Parasitics                                      Arrival,     Arrival,     Slack,       Net load,
                                                mean error   worst error  mean shift   mean (abs.)
=============================================== ============ ============ ============ ============
Flow, platform rules, SPEF read back            0.78%        2.91%        -0.011 ns    -2.0% (5.1%)
Flow, kit's maximum rules (release 1.1)         1.01%        2.99%        -0.087 ns    +0.3% (3.0%)
Global-route estimate, platform figures         2.27%        6.28%        -0.096 ns    +5.0% (10.2%)
Global-route estimate, fitted figures (1.1)     2.16%        8.12%        -0.107 ns    -0.9% (9.2%)
=============================================== ============ ============ ============ ============

Errors are against sign-off's figure for the same endpoint or net; a
negative slack shift is pessimistic. At placement the netlist still lacks
the repair of the global-route stage, so its paths are not compared one by
one: on the endpoints that exist there, the fitted figures took the mean
arrival error from 9.6% to 6.8% and the net load error from -44% to -22%.

The fit
-------

``make rc-fit`` writes ``flow/rc.tcl`` from a routed run: the slow corner's
extraction, the wire length of each net by layer as global routing and
placement estimate it (``scripts/estimate_lengths.tcl``, unit figures on one
layer at a time), and a least-squares fit of each layer's resistance and
capacitance per routed micron (``scripts/fit_rc.py``). Each layer's figure
is then scaled by its routed length over its estimated length, since the
global routes run 1.3 times the routed length (3,799 against 2,812 mm). The
placement figures are set by direction, and the double-width clock wires
get figures of their own, which the tree sets as signal figures while it
balances, because placement estimates price clock nets by the signal
figures.

===================== ================ ================ ===================
Layer                 Platform, C / R  Routed, C / R    Fitted for global
                      (fF, ohm per um) (fF, ohm per um) routes, C / R
===================== ================ ================ ===================
met1                  0.172 / 0.893    0.231 / 1.662    0.177 / 1.270
met2                  0.136 / 0.893    0.199 / 1.664    0.154 / 1.287
met3                  0.215 / 0.157    0.233 / 0.234    0.154 / 0.154
met4                  0.148 / 0.157    0.210 / 0.234    0.163 / 0.182
met3, met4 wide       --               0.215 / 0.116    0.196 / 0.116
===================== ================ ================ ===================

On release 1.1's own design
---------------------------

The same tables on run r14, release 1.1's release run, whose flow extracts
with the kit's rules and via resistances, balances the tree on the fitted
figures and routes the clock first:

=============================================== ======== ======== ======== ========
Parasitics                                      Hub      Leaf     Sinks    Latest
=============================================== ======== ======== ======== ========
Sign-off's extraction                           2.490    3.093    3.084    3.332
Flow, kit's maximum rules                       2.493    3.116    3.094    3.352
Placement estimate, fitted figures              2.512    3.087    3.093    3.305
Global-route estimate, fitted figures           2.567    3.203    3.172    3.447
=============================================== ======== ======== ======== ========

=============================================== ============ ============ ============ ============
Parasitics                                      Arrival,     Arrival,     Slack,       Net load,
                                                mean error   worst error  mean shift   mean (abs.)
=============================================== ============ ============ ============ ============
Flow, kit's maximum rules                       0.66%        2.03%        -0.049 ns    +0.6% (3.0%)
Global-route estimate, fitted figures           1.63%        6.73%        -0.101 ns    -2.8% (8.5%)
=============================================== ============ ============ ============ ============

Every estimate of the clock insertion is now within 5% of sign-off's: the
placement estimate that balances the tree within 0.3% on the mean and 0.8%
on the latest sink, the global routes within 3.5%, and the flow's
extraction within 0.6%. Path arrivals are within 1% on the mean for the
extraction and within 2% for the global routes, whose worst single path is
6.7% off. Run r11, with the same flow at another placement density, gave
the same picture (latest sink 3.260 ns on sign-off's parasitics, 3.238 ns
on the placement estimate).

Not compared: the fast and typical corners, the test modes, and paths in
the pclk domain.
