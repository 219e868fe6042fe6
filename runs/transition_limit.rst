Release 1.3: the transition limit and the growth before any cut
===============================================================

Growth of release 1.2
---------------------

``make growth`` on run r20's stage databases (release 1.2, commit 19edd58),
in um2 of standard cells; sign-off's power figure on the bench's workload
is 114.47 mW for the same design:

=================================== =========== ============== =========
Part (um2)                          2_scan_swap 6_detail_place 11_eco
=================================== =========== ============== =========
Synthesized logic                       292,667        292,667   292,667
Scan swap                                40,581         40,581    40,581
Repair buffers, slew and load                           33,879    29,272
Repair buffers, timing                                  65,640    86,374
Repair, remapped gates                                  24,143    33,057
Repair, resizing                                        19,248    14,914
Repair, cells removed                                  -19,103   -27,833
Spare groups                                                      15,641
Clock gate copies                                                 20,292
Clock tree, other cells                                           14,585
Hold buffers                                                       1,639
Standard cells                          333,256        461,473   528,079
Growth over the swapped netlist           1.000          1.385     1.585
=================================== =========== ============== =========

The clock tree row sums the trunk, roots and hubs, branches, leaf
buffers, gate sizing and delay cells. Rows left out (tie cells, scan
enable and port buffers, buffers at macro pins, antenna cells) come to
6,890 um2.

The transition limit (H4)
-------------------------

The lever is to keep 0.5 ns on the clock and on every net into an SRAM
pin, written on those pins in the SDC, and to let other nets go to about
1.0 ns. The static timer that the layout and sign-off use takes a transition
limit on the design, on ports and on a clock's data or clock paths, and
refuses pins, instances and nets. ``runs/trials/sdc_pin_transition.tcl``
tries each kind on a three-cell netlist (run with the standalone timer)::

    transition limit, design: taken
    transition limit, port: taken
    transition limit, clock_data: taken
    transition limit, clock_tree: taken
    transition limit, pin: refused (Error 100: sdc_pin_transition.tcl line 1, unsupported object type Pin.)
    transition limit, instance: refused (Error 100: sdc_pin_transition.tcl line 1, unsupported object type Instance.)
    transition limit, net: refused (Error 100: sdc_pin_transition.tcl line 1, unsupported object type Net.)

The SRAM inputs are data pins of ``clk``, like every other net of the core,
so no object that the SDC accepts holds them apart: a clock's data-path
limit covers them with the rest. Sign-off holds the 172 listed SRAM pins to
the SDC's limit, so raising the design-wide limit would loosen them with
it. The design-wide limit therefore stays at 0.5 ns, and this lever is
closed. The probe ran in the standalone timer, not inside sign-off's own
run, which reads the same SDC with the same timer.

Not done
--------

The other levers (repair margin from the correlation table and area
recovery after repair, area mapping by placed slack, the respin cones'
protection, the outline ladder) have not been tried; no layout trial of
release 1.3 has run.

The other levers were tried afterwards for release 1.3; their record is
``area_recovery.rst``.
