cong_p0: north banks' port 0 registers held at their faces
==========================================================

Bank0 (FS) and bank1 (S) turn their port 0 data pins, ``din0`` and
``dout0``, to the north margin. In the placed design 45 of their 64 command
registers (``u_state.command_word``) and 43 of their 48 constant-row
registers (``u_state.const_data``) sit in channel A, under the port 1
faces, so each bit's ``din0`` and ``dout0`` nets go round the macro through
a side margin or a gap. This trial held those 112 registers over the pins
of their bits, 4 and 12 um above each north face, while the cells were
placed, and then let the legalizer take them. It ran on cong_b76 (band
shares 20, 72, 76, 34).

The registers stayed at the faces (all 64 and 48 in the north margin), and
seed 1 placed with 66 overflowing edges against cong_b76's 63. Seeds 2 and
3 each put the written-row masks into the gap between bank0 and
``ucode_hi`` and overflowed by 537 and 636 edges, where cong_b76 with the
same seeds gave 58 and 95 (the record "cong_tables: placing the version
tables" describes that placement). Seeds 1 and 3 stopped at the spare
stage; seed 2 left 3 edges over capacity at the route stage.

=========== ====== =============== ==================
Run         Seed   Placed overflow Placed WNS (func)
=========== ====== =============== ==================
cong_b76    1      63 / 80         +1.207 ns
cong_b76    2      58 / 61         +1.186 ns
cong_b76    3      95 / 96         +1.251 ns
cong_p0     1      66 / 68         +1.251 ns
cong_p0     2      537 / 685       +1.047 ns
cong_p0     3      636 / 938       +1.039 ns
=========== ====== =============== ==================

Counting the nets shows why the gain is small. With the registers in
channel A, about 75 nets a bank pass round it: 32 to ``din0``, 32 from
``dout0`` (to the merge path and the constant-row register) and 11 of
address and control. With them at the face, 67 still do: the 32 parser
write bits, the 24 constant-row bits to the output unit's queue, and the
11 of address and control. One command register per bank in the RTL,
with the merge loop inside each bank's port 0, leaves the same count: the
merge loop is already per bank (each bank's command word takes its own
``dout0`` during a merge write), and a copy of the address register per
bank moves the fan-out to the register's input without removing any of
its four branches. No RTL was changed for this reason.

Not adopted. Not checked: the clock tree and the route stage of seeds 1
and 3, and timing after repair.
