Antenna checks at macro pins: why the router's check and sign-off's differ
==========================================================================

Release 1.1 (run r14) left one antenna marker that the router's own check
passed: net113799, 108 um of met4 from a repair inverter
(``rebuffer115787``, a ``clkinv_8``) into ``u_seq.u_ucode_lo.u_macro``'s
``addr0[0]``. This record takes the two checks apart on r14's routed
design, before any design change.

What was run
------------

Sign-off keeps the script, command line and log of its antenna check in its
output folder: it reads the routed database that it built from the flow's
final DEF, the technology LEF, the cell LEF and the run-time SRAM LEFs (each
input pin given 0.06 um2 of gate area), and runs OpenROAD's
``check_antennas`` on it. The same check was run here on r14's final DEF
with the same four LEFs, once for the one net and once over every net with
``-verbose``, which prints the partial and required ratio of every piece of
every net on every layer (about 148,000 pieces with a side-area rule).

Sign-off's report and the same check on the flow's DEF agree line for
line::

    Net: net113799
      Pin:   u_seq.u_ucode_lo.u_macro/addr0[0] (sky130_sram_1kbyte_1rw1r_32x256_8)
        Layer: met4
          Partial area ratio:  540.90
          Required ratio:    0.00 (Gate area)
          Partial area ratio: 2908.80
          Required ratio:  400.00 (Side area) (VIOLATED)

Which piece it charges, and what it counts
------------------------------------------

- The net's route: the inverter's output on li1 and met1 at (784, 746),
  met2 down to y = 690, met3 east to x = 803, then one met4 wire of 107.7 um
  south to y = 582, met3 east to x = 882, met2 and met3 to the pin, and a
  0.6 um met4 stub through via3 onto the pin, whose only shape is on met4
  at the SRAM's south edge.
- The check charges the met4 of the long wire and the stub to the pin: a
  met4 area of 540.9 x 0.06 = 32.5 um2 and a side area of 2,908.8 x 0.06 =
  174.5 um2, against the 0.06 um2 of gate that the run-time LEF gives the
  pin.
- It credits no diffusion on that piece: the required side-area ratio is
  the technology LEF's 400, the value that the met4 rule
  (``ANTENNADIFFSIDEAREARATIO PWL ( ( 0 400 ) ( 0.0125 400 ) ( 0.0225 2609 )
  ( 22.5 11600 ) )``) gives for no diffusion. The driver, a ``clkinv_8``
  with 2.09 um2 of output diffusion, joins the long wire's north end on
  met1 to met3, so the router's check credits it and allows 2,609 + (2.09
  - 0.0225) / 22.4775 x 8,991 = 3,436, which is the figure it reported.

How often the two differ
------------------------

Over every net of r14, the sign-off check gives a met4 piece the
no-diffusion ratio of 400 in 416 cases. 379 of them are on nets with no
diffusion to credit: 335 on nets that an SRAM output drives (the SRAM LEFs
give their outputs no diffusion area), 21 on input ports and 23 on one
spare group's tie net. The other 37 are at SRAM input pins. No met4 piece
from a standard cell's output into a standard cell's gate lacks the
credit.

At the SRAMs' input pins whose shape is on met4, 37 of 340 pieces get no
credit, though the driver of each joins on met1 to met3 (for example the
microcode registers that drive ``ucode_lo``'s ``din0[18]`` through met1 to
met3 and a 0.6 um met4 stub). 303 get it. The via3 onto the pin lands on
the pin's shape in 26 of the 37 and in 19 of the 303, so the placement of
that via goes with the missing credit but does not decide it. The other 36
uncredited pieces pass only because their met4 is short (ratios of 10 to
34). net113799 is the one whose met4 is long.

Cause
-----

Sign-off's check does not always credit a driver's diffusion on a piece
of wire whose gate is an SRAM pin, even where the driver joins that piece
below its layer; the router's check always does. Both credit it alike
where the gate is a standard cell's. A long met4 wire into an SRAM pin
therefore passes or fails by that credit alone, since the pin's 0.06 um2
of gate allows about 15 um of met3 or met4 without it.

The flow's answer (``flow/macro_inputs.tcl``) does not rest on the credit:
no macro input is left at the end of a long wire, and the last stage runs
sign-off's check over the whole design and stops on any violation. The
figures of the rule and of that stage on the release run are in the
release record.
