Morwong-TNL specification
=========================

Morwong-TNL is the transform-and-lighting engine of the instrument-cluster
graphics SoC. It takes command packets from command fetch on a 64-bit
AXI4-Stream, keeps per-draw state in four renamed state banks, runs
per-vertex microcode that issues one dot product per cycle, and sends two
64-bit beats per vertex to rasterizer setup. It is one flat block in
sky130hd with eight SRAM macros from the kit. One layout serves two speed
grades of the SoC: 83.3 MHz (a 12.0 ns core clock) and 100 MHz (10.0 ns).

The ancestor design is described in "Implementation of a 3D Graphics
Hardwired T&L Accelerator based on a SoC Platform for a Mobile System",
section III. That design hard-wires the lighting sequence. Morwong-TNL keeps
its split into a transform stage and a lighting stage that share one
dot-product array, but drives the array from microcode.

Clocks and resets
-----------------

============ ========= ============================================================
Signal       Domain    Description
============ ========= ============================================================
``clk``      core      12.0 ns (83.3 MHz grade) or 10.0 ns (100 MHz grade) in
                       mission mode, 40.0 ns in the test modes
``rst_n``    core      Active low, asserted asynchronously, released on the second
                       rising edge of ``clk`` by ``tnl_reset_sync``
``pclk``     APB       20.0 ns, asynchronous to ``clk``; 40.0 ns in the test modes
``presetn``  APB       Active low, asserted asynchronously, released by its own
                       ``tnl_reset_sync``
============ ========= ============================================================

In test mode (``test_mode`` high) both reset synchronizers pass the reset
pin straight through, so scan controls every reset.

Speed grades
~~~~~~~~~~~~

Each grade has its own constraints for the three modes
(``constraints/morwong_tnl_func.sdc`` and so on for 83.3 MHz,
``constraints/morwong_tnl_100_*.sdc`` for 100 MHz). They differ only in the
core clock, the stream budgets, which stay the same share of the period, and
the bound on the resets and the clock crossings, which is one core period.
The layout is built to the 100 MHz constraints, which are the tighter in
every budget, and signed off under both. Hold does not depend on the period.
Release 2.2 meets the 83.3 MHz grade's budgets and misses 10.0 ns by 0.085
ns at ss in mission mode; every mode of both revisions closes at 10.5 ns
(the README gives the figures).

====================================== ============= =============
Budget                                 83.3 MHz      100 MHz
====================================== ============= =============
``clk`` period, mission mode           12.0 ns       10.0 ns
Command stream, in and out (45%)       5.4 ns        4.5 ns
Vertex stream, in and out (40%)        4.8 ns        4.0 ns
``set_max_delay`` on ``rst_n``,        12.0 ns       10.0 ns
``presetn`` and the crossings
``pclk``, APB inputs and outputs       20.0, 10.0 ns 20.0, 10.0 ns
Both clocks in the test modes          40.0 ns       40.0 ns
Clock uncertainty, setup and hold      0.36, 0.05 ns 0.36, 0.05 ns
====================================== ============= =============

In capture and shift mode ``rst_n`` reaches every reset and set pin
through the synchronizer's bypass, so the reset's own tree must carry it
across the die within the bound less the flops' recovery time. The
layout builds that tree (see "Reset tree" below).

Number formats
--------------

F24 floating point
~~~~~~~~~~~~~~~~~~

A state or vertex value is a 24-bit float: bit 23 is the sign, bits 22:15
the exponent with bias 127, and bits 14:0 the fraction. A value with
exponent ``e`` from 1 to 255 is ``(-1)^s * 2^(e-127) * 1.f``. Exponent 255
is an ordinary exponent, so there is no infinity and no NaN. Any word with
exponent 0 is zero, whatever its sign and fraction. Every zero that the
engine produces is encoded as ``24'h000000``. The largest magnitude is
``exponent 255, fraction 7FFF``.

The significand of an operand is ``m = {1'b1, f}`` (16 bits). All arithmetic
truncates: bits shifted out are dropped, and no rounding is done.

Multiply ``a * b``:

#. If either exponent is 0, the result is zero.
#. ``p = ma * mb`` (32 bits). If ``p[31]`` is set, the fraction is
   ``p[30:16]`` and the exponent is ``ea + eb - 126``. Otherwise the fraction
   is ``p[29:15]`` and the exponent is ``ea + eb - 127``.
#. An exponent above 255 saturates to the largest magnitude with the
   product's sign. An exponent below 1 flushes to zero.
#. The sign is ``sa ^ sb``.

Add ``a + b`` (subtraction adds the operand with its sign inverted):

#. If ``ea`` is 0 the result is ``b``; if ``eb`` is 0 the result is ``a``
   (a zero result is encoded as ``24'h000000``).
#. The operand with the larger ``{e, f}`` is called ``x``, the other ``y``.
   With equal ``{e, f}`` either may be ``x``.
#. ``d = ex - ey``, and ``my_aligned = my >> d`` (zero when ``d`` is 16 or
   more).
#. Equal signs: ``s = mx + my_aligned`` (17 bits). If ``s[16]`` is set, the
   fraction is ``s[15:1]`` and the exponent ``ex + 1``, which saturates to
   the largest magnitude above 255. Otherwise the fraction is ``s[14:0]``
   and the exponent ``ex``.
#. Different signs: ``s = mx - my_aligned`` (16 bits). If ``s`` is 0 the
   result is zero. Otherwise ``s`` is shifted left by its leading-zero
   count ``z`` within 16 bits, the fraction is the shifted ``s[14:0]``, and
   the exponent ``ex - z``, which flushes to zero below 1.
#. The sign is that of ``x``.

A dot product of a four-word row ``a`` with a vector ``b`` is
``(a0*b0 + a1*b1) + (a2*b2 + a3*b3)``, in exactly that association at
every LANES value.

Fixed-point formats
~~~~~~~~~~~~~~~~~~~

============ ================================================================
Format       Meaning
============ ================================================================
U4.12        unsigned 16-bit color, 12 fraction bits (1.0 is ``16'h1000``)
S12.4        signed 16-bit screen coordinate, two's complement, 4 fraction bits
U0.24        unsigned 24-bit depth, 1.0 saturates to ``24'hFFFFFF``
RGBA8        four 8-bit channels, red in bits 7:0, alpha in bits 31:24
============ ================================================================

Conversions from F24 (``m`` is the 16-bit significand):

* U4.12: negative or zero gives 0. Exponent 131 or more gives ``16'hFFFF``.
  Otherwise the result is ``m >> (130 - e)`` (zero for shifts of 16 or
  more).
* S12.4: zero gives 0. Exponent 138 or more saturates the magnitude to
  32767. Otherwise the magnitude is ``m >> (138 - e)``. A negative value
  is the two's complement of the magnitude.
* U0.24: negative or zero gives 0. Exponent 127 or more gives
  ``24'hFFFFFF``. Exponent 118 to 126 gives ``m << (e - 118)``; below 118,
  ``m >> (118 - e)``.
* RGBA8 from U4.12: a channel of ``16'h1000`` or more gives 255, otherwise
  its bits 11:4.

Command packets
---------------

The command stream carries packets of 64-bit beats. ``s_axis_tlast`` marks
the last beat of a packet. The first beat is the header, with the opcode in
bits 63:60.

====== ====== ================================================================
Opcode Packet Header fields
====== ====== ================================================================
1      STATE  ``[5:0]`` first row. The payload is whole rows, two beats a row,
              written to consecutive rows of the open version
2      DRAW   ``[0]`` vertices carry normals, ``[11:8]`` light count (0 to 8),
              ``[23:16]`` microcode entry address. The payload is the draw's
              vertices
others        Reserved. The packet is discarded up to its last beat and the
              protocol error is set
====== ====== ================================================================

A state row takes two beats: the first carries words 0 (bits 31:0) and 1
(bits 63:32), the second words 2 and 3. Each word holds an F24 value in bits
23:0. Bits 31:24 of every payload word are ignored.

A vertex takes two beats, ``{y, x}`` then ``{w, z}``, or four with normals,
followed by ``{ny, nx}`` and ``{nw, nz}``. The lower word of a beat is bits
31:0.

Header bits outside the fields listed are ignored. A STATE header with
``s_axis_tlast`` set writes nothing and opens a version like any STATE
packet, and is not an error.

Errors in packets set the sticky protocol error in the status word within
two cycles after the parser takes the beat that shows the error, which can
be later than its transfer while the parser waits for room in the input
buffer:

* A STATE packet that ends inside a row. The missing words of that row are
  written as zero, and the row counts as written.
* A STATE packet that runs past row 63. The words past row 63 are dropped,
  and the error is raised once, at the first dropped beat.
* A DRAW with a light count above 8, empty or not. It runs with 8 lights.
* A DRAW that ends inside a vertex. The missing words are zero, and the
  vertex is processed.
* A reserved opcode.

A DRAW header with ``s_axis_tlast`` set is an empty draw. It seals the open
version like any DRAW, issues nothing, sends nothing and takes no entry in
the per-draw constant queue.

State
-----

Row map
~~~~~~~

A version has 64 rows of four words. Unused rows read as zero unless
written.

========== ====================================================================
Rows       Content
========== ====================================================================
0 to 3     Transform rows for clip x, y, z and w (clip = row · position)
4 to 6     Normal rows for eye-space nx, ny and nz (eye = row · normal)
7          Viewport scale (sx, sy, sz, unused)
8          Viewport offset (ox, oy, oz, unused)
9          Draw color (r, g, b, a); the base color of every vertex
10 to 15   Spare
16 + 5l    Light l direction toward the light, eye space (lx, ly, lz, 0)
17 + 5l    Light l half vector and specular exponent (hx, hy, hz, n)
18 + 5l    Light l red terms (ambient, diffuse, specular, 0)
19 + 5l    Light l green terms
20 + 5l    Light l blue terms
56 to 63   Spare
========== ====================================================================

Banks and slots
~~~~~~~~~~~~~~~

Word ``k`` of row ``r`` in slot ``s`` is stored in bank ``k`` at address
``{s[2:0], r[5:0]}``. Bits 23:0 hold the F24 value and bits 26:24 the even
parity of bytes 0, 1 and 2 (bit ``24+i`` makes byte ``i`` and itself an even
number of ones). Bits 31:27 are written as zero. Slot 0 is the base, slots
1 to 7 are delta slots. PARITY_INJECT inverts byte 0's parity bit of every
word written from a STATE packet, the zero words of a row cut short
included. The base clear writes zero words with correct parity, and a merge
copies each word with its parity bits as stored.

Versions
~~~~~~~~

A version number is three bits, counted modulo eight. The state store keeps
the base version number, and for each delta slot whether it is live, its
version number and a 64-bit written-row mask.

* After ``rst_n`` the base holds version 0, no delta slot is live and no
  version is open. The base is cleared to zero (64 cycles of port 0 writes
  to all four banks) while ``s_axis_tready`` is low.
* A STATE packet with no open version opens version ``newest + 1`` in the
  next delta slot in ring order (1, 2, ..., 7, 1). While all seven delta
  slots are live, the parser holds ``s_axis_tready`` low before it opens
  another.
* A row's mask bit is set when its second beat is written, never after the
  first alone.
* A DRAW seals the open version if there is one. Its vertices run on the
  newest version, sealed or base. Two DRAWs with no STATE packet between
  them share a version.
* A version's vertices are counted from acceptance by the parser until the
  sequencer has issued their last instruction. A version is in use while
  any of its vertices is counted or the parser is inside one of its DRAW
  packets.
* Merge: when the base version is not in use and the version after it is
  sealed, that version's written rows are copied into the base over port 0
  in cycles that the parser and constant reads leave free. Reads and writes
  alternate in pairs. Two rows are read from the delta slot, and each is
  written to the base two cycles after its read, so a merge takes two cycles
  a row while port 0 is otherwise free. A row whose write finds port 0 taken
  is held, and written in the next free cycle. At the edge after the last
  write the base version number becomes the merged version, and the slot's
  mask and live bit are cleared.
* Version lookup for row ``r`` by a vertex of version ``v``: let
  ``dist(x) = (x - base) mod 8``. Among live delta slots whose mask has bit
  ``r`` set and whose version ``u`` has ``1 <= dist(u) <= dist(v)``, the one
  with the largest ``dist(u)`` is read. With none, the base is read. A
  vertex of the base version always reads the base.

Port 0 of each bank serves parser writes, base clear, merges and per-draw
constant reads. Port 1 serves the sequencer's row reads. The macros do not
define a read and a write of one address in one cycle, so the sequencer
does not issue a read of the address that port 0 writes in that cycle.

Per-draw constants
~~~~~~~~~~~~~~~~~~

The parser queues up to four draw descriptors, and a DRAW header with
vertices waits while the queue is full. When the parser accepts the header
of a DRAW that has vertices, the state store reads rows 7, 8 and 9 of the
draw's version over port 0, with the version lookup above, and pushes them
as one entry into the output unit's per-draw constant queue (four entries).
The queue's head advances when the draw's last vertex leaves the output
unit. The parser holds the draw's first vertex beat until the queue has room
and the previous draw's three rows have been pushed.

Microcode
---------

The microcode memory holds 256 instructions of 64 bits, the upper word in
``u_ucode_hi`` and the lower in ``u_ucode_lo``. Both halves of an
instruction are written in one core cycle.

========== =========== ==========================================================
Bits       Field       Meaning
========== =========== ==========================================================
63:60      op          0 no operation, 1 dot product (DOT); others act as 0
59         end         Last instruction of the vertex program
58         end_unlit   Ends the program here when the draw's light count is 0
57         loop        Light loop: after this instruction the light index
                       increments; while it is below the light count the next
                       instruction is ``target``, otherwise ``end`` applies
56         light_rel   The row is ``row + 5 * light index``
53:48      row         State row read by a DOT
46:44      src         B operand: 0 position (x, y, z, w), 1 normal
                       (nx, ny, nz, nw), 2 eye normal (ex, ey, ez, 0),
                       3 light terms (1.0, d, s, 0)
43:40      dest        Result: 0 none, 1 clip x, 2 clip y, 3 clip z, 4 clip w,
                       5 eye nx, 6 eye ny, 7 eye nz, 8 diffuse d, 9 specular
                       input, 10 red, 11 green, 12 blue
7:0        target      Loop target address
========== =========== ==========================================================

All other bits are zero. An instruction with op 0 issues nothing and takes
one cycle of its context. The end, end_unlit, loop and target fields act on
every instruction, whatever its op. The light index is zero at the start of
every vertex. The row ``row + 5 * light index`` is taken modulo 64. Source
values 4 to 7 give a B operand of zero, and destinations 13 to 15 write
nothing.

After a loop instruction the light index increments, and the next
instruction is ``target`` while the index is below the light count.
Otherwise the program ends if end is set, or if end_unlit is set and the
light count is 0, and continues at the next address (modulo 256) if not.

A program must write the eye-normal register, ``d`` and ``s`` in a vertex
before an instruction reads them, and must write each of the four clip
values exactly once, and the instruction that ends it must be a DOT.
Otherwise the results are undefined. In a draw without
normals every normal word is zero, and an instruction that reads them does
not wait for them.

Destinations:

* clip x, y, z, w go to the output unit.
* eye nx, ny, nz go to the context's eye-normal register.
* diffuse writes ``d = 0`` when the result is negative or zero, else the
  result, into the context's light-term register. The condition "diffuse
  not positive" is kept with it.
* specular input goes with lane 3's A operand (the exponent ``n``) to the
  specular-power unit, whose result ``s`` is written into the light-term
  register.
* red, green, blue are converted to U4.12 and added, saturating at
  ``16'hFFFF``, to the context's light accumulator channel.

Reference programs
~~~~~~~~~~~~~~~~~~

Position only (entry 0)::

    0  DOT row 3  src position -> clip w
    1  DOT row 0  src position -> clip x
    2  DOT row 1  src position -> clip y
    3  DOT row 2  src position -> clip z    end

Lit (entry 16)::

    16 DOT row 4  src normal   -> eye nx
    17 DOT row 5  src normal   -> eye ny
    18 DOT row 6  src normal   -> eye nz
    19 DOT row 3  src position -> clip w
    20 DOT row 0  src position -> clip x
    21 DOT row 1  src position -> clip y
    22 DOT row 2  src position -> clip z    end_unlit
    23 DOT row 16 light_rel src eye normal  -> diffuse
    24 DOT row 17 light_rel src eye normal  -> specular input
    25 DOT row 18 light_rel src light terms -> red
    26 DOT row 19 light_rel src light terms -> green
    27 DOT row 20 light_rel src light terms -> blue   loop target 23, end

The microcode is loaded by software. The engine does not check it.

Sequencer
---------

The sequencer runs two vertex contexts. Vertex ``k`` since reset runs in
context ``k mod 2``, so vertices leave in order when the output unit takes
the contexts alternately. Each context has a program counter, a light index,
the vertex's draw fields (entry, light count, version), position and normal
registers, an eye-normal register, a light-term register and a scoreboard of
results still in flight to its registers.

Context 0 fetches on port 1 of both microcode macros and context 1 on port
0, so each context can fetch every cycle. A fetched instruction is
registered before the issue decision.

A vertex starts when the sequencer takes its first beat. RUN and an output
credit are checked there, and a started vertex runs to its end whatever
RUN does afterwards. While a context still runs a vertex, the next vertex
for that context can be taken into a third set of vertex registers.

Each cycle the issue decision picks at most one context's instruction. A
context can issue when:

* its vertex has started,
* its position words are all in its registers (and its normal words, for
  an instruction that reads them),
* no result for a register that the instruction reads is in flight,
* port 0 does not write the bank address that the instruction reads in
  this cycle.

With both ready, the context holding the older vertex issues. A result may
be read by an instruction that issues in the cycle in which the result
returns. An instruction with op 0 takes its context's issue cycle. At
LANES 2 nothing issues in the cycle after a DOT. The issue
decision also gives the next fetch address of each context and the bank
address of the row (the version lookup).

The version lookup is made again in every cycle from the present version
tables, and no slot picked in an earlier cycle is held for a waiting
instruction. A merge can end, free a slot and let the parser reopen it for
a newer version while a lit vertex's row read waits for the specular
result, and the read must then still return the row of the vertex's own
version. The slots that a context's vertex can see are registered at the
edge that picks the vertex up, from that vertex's own version, so its first
instruction looks its rows up against its own version with no cycle added.
The conflict with a port 0 write compares the written bank address with
the instruction's own lookup.

Each microcode port's fetch address is chosen among registered candidates
(the program counter, its successor, the branch target and the entry) by
a mux of its own beside the macro, so that only the grant of the issue
decision crosses to the macros.

Each context keeps the bank row of its current instruction in a register
(``row_q``), so that the lookup starts from a register. The row is taken
as the instruction is captured from the microcode read data, with the
context's light offset added where the instruction is relative (bit 56).
The offset is 6 bits wide, starts at zero when a vertex is picked up and
steps by 5 modulo 64 at each issue of a loop instruction, so a program
whose loop instruction does not end the pass reaches offsets above 35. The
register's next value is formed before the issue decision for both of its
outcomes, and the grant selects between them last:

================ ==================================================================
Candidate        Value
================ ==================================================================
Held sum         The fetched row plus the offset as it stands (the fetched row alone
                 for an absolute instruction)
Stepped sum      The fetched row plus the offset stepped by 5, taken where a loop
                 instruction issues
Fetched row      The fetched row alone, where a vertex is picked up at the edge that
                 captures the word
Instruction row  The instruction register's row, where a vertex is picked up under a
                 waiting instruction, since the read data then holds the next word
                 or nothing
================ ==================================================================

The sequencer gives each context its pickup for both outcomes of its grant
(``pickup_issue`` and ``pickup_wait``), so that the grant is the last
select of the register's input and enable.

The sequencer is idle when neither context holds a vertex, the output unit
has passed on every vertex that it started, and the input buffer holds no
vertex word. Microcode can be written only then.

Dot-product array
-----------------

``LANES`` (package ``tnl_pkg``) is 2 or 4; elaboration fails on any other
value. Lane ``k`` multiplies bank ``k``'s word; at LANES 2 a row takes two
passes (words 0 and 1, then 2 and 3), and a partial-sum adder adds the two
pair sums.

A DOT issued in cycle ``i`` puts its bank address into the macros at the
edge that ends cycle ``i``. The bank data and the B operand enter the lane
operand registers at the end of cycle ``i + 1``. Two multiply stages and two
adder levels of two stages each follow, so the result is registered at the
end of cycle ``i + 7`` at LANES 4, and one cycle later at LANES 2. The first
stage of each adder orders and aligns the operands, and the second adds the
significands and normalizes, which leaves the first stage room for the
respin's gate on lane 2's exponent. Parity of the A operand is checked after
the operand register, and a mismatch sets the sticky parity error. Rows read
as per-draw constants are not checked. At LANES 2 each pass is checked, so a
row with bad words in both halves gives two pulses.

The light accumulator holds three U4.12 channels for each context. It
starts at zero with each vertex. When the result of a vertex's last
instruction leaves the array, the accumulator's channels go to the output
unit with the vertex, and the context's accumulator is cleared.

Special-function unit
---------------------

Reciprocal of ``w`` (four cycles):

* If ``w`` is zero, the result is ``24'h7FFFFF``.
* Seed ``y0``: sign of ``w``, exponent ``253 - ew`` (zero if below 1),
  fraction ``SEED[f[14:8]]`` with
  ``SEED[i] = floor(32768 * (255 - 2i) / (257 + 2i))``.
* ``e = w * y0``, ``t = 2.0 - e``, ``y1 = y0 * t``, with the F24 operations
  above. The result is ``y1``.

Specular power ``s = x ^ n`` of ``x = N·H`` with exponent ``n`` (three
cycles):

The conditions below are applied in the order listed.

* If ``x`` is negative or zero, ``s`` is zero.
* If ``x >= 1.0`` (exponent 127 or more), ``s = 1.0``.
* ``nq = floor(16 * n)`` as 12-bit unsigned (0 for negative ``n``, 4095
  above). If ``nq`` is 0, ``s = 1.0``.
* ``lg = (ex - 127) * 256 + LOG2T[f[14:9]]`` (signed), with
  ``LOG2T[i] = floor(256 * log2(1 + i / 64))``.
* ``t = (-(lg * nq)) >> 6``, ``k = t >> 6``, ``j = t & 63``.
* With ``EXP2T[j] = floor(32768 * 2^(-j / 64))``: for ``j = 0``, ``s`` has
  exponent ``127 - k`` and fraction 0; otherwise exponent ``126 - k`` and
  fraction ``{EXP2T[j][13:0], 1'b0}``. An exponent below 1 gives zero.

Output unit
-----------

For each vertex, in order:

* ``iw = 1/w``, ``xn = x * iw``, ``yn = y * iw``, ``zn = z * iw``
* ``xs = xn * sx + ox`` (multiply, then add), likewise ``ys`` and ``zs``
* X and Y in S12.4, Z in U0.24
* base color: the draw color's four channels in U4.12; red, green and blue
  of the vertex color are ``min(base + accumulator, 16'hFFFF)``, alpha is
  the base alpha
* RGBA8 from the vertex color

The color-saturation condition is high in the cycle in which beat 1 of a
vertex is taken (``ob_valid`` and ``ob_ready``) when any of its four U4.12
channels is above ``16'h1000`` (exactly 1.0 does not count).

Vertex packets
--------------

===== =========================================== ==========================
Beat  Bits 31:0                                   Bits 63:32
===== =========================================== ==========================
0     ``{Y, X}`` (S12.4 each, X in bits 15:0)     ``{8'h00, Z}``
1     ``{8'h00, 1/w}`` (F24)                      RGBA8
===== =========================================== ==========================

S12.4 saturates symmetrically, so a negative coordinate never reads
``16'h8000``. The reciprocal truncates, so ``1/1.0`` is ``24'h3F7FFF``.

``m_axis_tlast`` is set on beat 1 of a draw's last vertex.

Registers
---------

APB addresses are byte addresses; ``paddr[1:0]`` are ignored.

======= ============= ====== =======================================================
Address Name          Access Fields
======= ============= ====== =======================================================
0x000   CTRL          RW     ``[0]`` RUN (reset 0), ``[1]`` PARITY_INJECT (reset 0):
                             state words written while set get byte 0's parity bit
                             inverted. A CTRL write takes effect at the pclk edge
                             that ends its setup phase, and both bits reach the core
                             within three clk cycles after that edge. PARITY_INJECT
                             acts on each word when the parser writes it to the
                             banks, which can be later than its beat's transfer
                             while the parser waits.
0x004   STATUS        RO     Snapshot of the core's status, taken by handshake
0x008   UCODE_ADDR    RW     ``[7:0]`` microcode address (reset 0)
0x00C   UCODE_LO      WO     Lower word of the next instruction (held, not reset)
0x010   UCODE_HI      WO     Upper word; writes the instruction at UCODE_ADDR by
                             handshake, then UCODE_ADDR increments
0x014   CONFIG        RO     ``[3:0]`` LANES
======= ============= ====== =======================================================

STATUS bits:

======= =================== ==========================================================
Bit     Name                Meaning
======= =================== ==========================================================
0       IDLE                No vertex in the engine, from the parser to the vertex
                            stream's output register
1       PARITY_ERROR        Sticky; cleared when a snapshot captures it
2       PROTOCOL_ERROR      Sticky; cleared when a snapshot captures it
3       COLOR_SATURATION    Revision 0: reads 0. Revision 1: sticky, set when a
                            vertex is sent with a channel above 1.0
7:4     LIVE_VERSIONS       Number of live delta slots
15:8    0
31:16   VERTEX_COUNT        Vertices sent since ``rst_n``, modulo 65536
======= =================== ==========================================================

A sticky bit is cleared at the snapshot edge only if the snapshot captured
it set, so an event after the snapshot is kept for the next read.

Bits that the tables do not list read 0, and writes to them are ignored. The
address decode is full, so no register appears twice. UCODE_ADDR wraps from
255 to 0. A write to STATUS or CONFIG is ignored and a read of UCODE_LO or
UCODE_HI returns 0, and neither ends with ``pslverr``. An access to an
unmapped address ends with ``pslverr``, and a read returns 0. A STATUS read
or a UCODE_HI write takes 4 to 6 wait states at a 12.0 or 10.0 ns clk and a
20.0 ns pclk while its handshake runs. VERTEX_COUNT counts a vertex when it
leaves the output unit. IDLE does not reflect the base clear. A write to
UCODE_HI ends with ``pslverr`` and changes nothing when RUN is set, when the
sequencer is not idle, or when the core is in reset. A read of STATUS ends
with ``pslverr`` and returns 0 when the core is in reset. CTRL, UCODE_ADDR,
UCODE_LO and CONFIG are in the APB domain and answer without wait states.

Resets alone
------------

* ``rst_n`` alone: the core domain returns to its reset state (versions,
  buffers, contexts, sticky bits, counters). Microcode and RUN are kept.
  ``s_axis_tready`` stays low until the base clear has finished, and
  ``m_axis_tvalid`` is low. The core end of both handshakes is reset, and
  the APB end is reset by the synchronized core reset. A UCODE_HI write cut
  by ``rst_n`` ends with ``pslverr`` and leaves UCODE_ADDR unchanged, though
  the core may already have written the instruction. One cut in the last
  three ``pclk`` cycles of its access may instead end normally, with the
  instruction written and UCODE_ADDR advanced. A STATUS read cut by
  ``rst_n`` may still end normally with the snapshot taken before the reset.
  STATUS reads and UCODE_HI writes keep ending with ``pslverr`` for up to
  five ``pclk`` cycles after ``rst_n`` is released, until the APB unit has
  seen the release.
* ``presetn`` alone: the APB registers return to reset (RUN is 0), so no
  new vertex starts; vertices already started finish. The APB end of both
  handshakes is reset and the core end is reset by the synchronized APB
  reset. A microcode write that the core has not yet taken is dropped. A
  STATUS read cut by ``presetn`` after the core took its snapshot loses the
  sticky bits that the snapshot cleared.

Unit interfaces
---------------

The top level ``morwong_tnl`` connects the units as below. All signals are
in the core domain unless the unit is ``u_apb``. "Valid" signals are single
cycle unless a ready is named. A transfer with a ready happens in a cycle in
which valid and ready are both high.

Parser and input buffer to sequencer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================= ===========================================================
Signal                            Meaning
================================= ===========================================================
``vtx_valid/ready``               One vertex beat: ``vtx_data[23:0]`` the first word of the
                                  beat (x, z, nx or nz), ``[47:24]`` the second
``vtx_beat_last``                 Last beat of a vertex (beat 1, or beat 3 with normals)
``vtx_draw_last``                 With ``vtx_beat_last``: the vertex is its draw's last
``draw_valid/ready`` and fields   One descriptor for each draw that has vertices, in stream
                                  order, taken by the sequencer before the draw's first beat.
                                  ``draw_valid`` is high in the cycle in which the DRAW header
                                  is in the parser's input register when the queue is empty
                                  (bypass), so the entry instruction can be fetched at once
``base_version``, ``slot_*``      Version tables (bit and entry 0 of the slot arrays unused);
                                  they change only at clock edges
``port0_wr_valid/addr``           Port 0 writes this bank address in this cycle (any bank)
``vertex_done_valid/version``     The sequencer has issued a vertex's last instruction; one
                                  cycle after that issue
``bank_rd_en/addr``               Port 1 read of all four banks, driven by the sequencer in
                                  the issue cycle and taken by the macros at its closing edge
``bank_rd_data``                  Port 1 data, valid after the falling edge of the next cycle;
                                  goes straight to the lane operand registers
================================= ===========================================================

The input buffer moves beats straight to its output when it is empty
(bypass), so a vertex's beats reach the sequencer in the cycle after they
enter the parser's input register. Beats through the SRAM move at one word
a cycle.

Constant queue
~~~~~~~~~~~~~~

``const_push`` with ``const_index`` 0, 1, 2 delivers rows 7, 8, 9
(``const_data`` holds words 0 to 3, word 0 in bits 23:0) of one draw, in
that order. An entry counts from its first push until the draw's last
vertex leaves, and ``const_room`` is high while fewer than four are
counted.

Sequencer to array
~~~~~~~~~~~~~~~~~~

In the cycle after an issue (the cycle in which the bank data arrives), the
sequencer drives ``op_valid``, ``op_ctx``, ``op_dest``, ``op_end`` (last
instruction of the vertex), ``op_draw_last`` (the vertex is its draw's last),
``op_diffuse_off`` (the context's "diffuse not positive" bit, for light-term
instructions) and ``op_b`` (the B operand, word 0 in bits 23:0). The array
registers them with the bank data at the end of that cycle. At LANES 2 the
sequencer issues at most every second cycle.

Array results
~~~~~~~~~~~~~

``res_valid`` with ``res_ctx``, ``res_dest`` and ``res_value`` is the
registered dot product, six cycles after the operand registers at
LANES 4. ``res_aux`` is word 3 of the row that the instruction read (the
specular exponent), at either LANES value. Results leave in issue order. ``color_valid`` comes
with the result of a vertex's last instruction, or later, and carries the
context's three accumulator channels (``color_acc[15:0]`` red, ``[31:16]``
green, ``[47:32]`` blue).

Special-function results
~~~~~~~~~~~~~~~~~~~~~~~~

``recip_valid/ctx/value`` gives ``1/w`` at most four cycles after a clip-w
result. ``spec_valid/ctx/value`` gives ``s`` at most four cycles after a
specular-input result. Both keep the order of their inputs. The sequencer writes ``s`` into the context's light-term register.

Output credits
~~~~~~~~~~~~~~

The output unit holds up to four vertices of each context. The sequencer
keeps four output credits for each context: it takes one when it starts a
vertex on context ``c`` and starts none without one. ``out_credit[c]``
pulses for one cycle to return a credit when the output unit has passed on
a vertex of context ``c``. Each of a vertex's fields (clip x, y, z, w,
``1/w`` and the color) arrives once, in order within its context, so the
output unit keeps a write position for each field and context. It takes
the contexts alternately, starting with context 0 after reset.
``ob_valid/ready/data/last`` carries the vertex
beats to the output buffer, beat 0 first. ``vertex_sent`` pulses once for
each vertex that the output unit passes on, and ``out_empty`` is high when
it holds no vertex.

Control and status
~~~~~~~~~~~~~~~~~~

``run`` and ``parity_inject`` are CTRL bits synchronized into the core.
``ucode_wr_valid`` writes ``ucode_wr_data`` at ``ucode_wr_addr`` in both
microcode macros in one cycle; the APB unit raises it only while ``run`` is
low and ``seq_idle`` is high. ``parity_error`` and ``protocol_error`` are
single-cycle event pulses that set the sticky status bits.
``live_versions`` counts the live delta slots.
``diffuse_not_positive`` and ``color_over_one`` are the two respin points.
``diffuse_not_positive`` is ``op_diffuse_off`` of a valid operation, high
when lane 2's product enters the adder tree: three cycles after
``op_valid`` at LANES 4, and four at LANES 2 (the second pass of lane 0).
Both are kept through synthesis and drive nothing in the base design.

Latency
-------

Cycle 0 is the cycle in which a vertex's first position beat is in the
parser's input register; the beat entered it at the edge that starts cycle
0. Latency ends at the edge that puts the vertex's last beat into the
output register of the vertex stream, with both buffers empty,
``m_axis_tready`` high. It is at
most 26 cycles at either LANES value.

The sequencer may issue the vertex's first instruction in the cycle in
which its last position beat arrives from the input buffer, because the B
operand is needed only at the end of the next cycle.

Floorplan
---------

The block is a 4:3 rectangle. The eight SRAMs stand in three tiers. The
two microcode macros form a centre column over the logic slot, and the
banks, the input buffer and the output buffer stand in the west and east
columns. Orientations are N, FS, FN and S only, because the macros' pins
are on met3 and met4::

    north margin: bank0 and bank1 port 0, ucode_hi port 0
           [bank0 FS]     [ucode_hi FS]     [bank1 S ]
    channel A: lanes at the four banks' read faces, context 0 fetch
           [bank2 N ]     [ucode_lo N ]     [bank3 FN]
    channel B: bank2 and bank3 port 0, parser, input and output buffer writes
           [ibuf FS ]  [slot: sequencer, tree, SFU, output] [obuf FS]
    south margin: input and output buffer reads

The command pins lie on the west edge beside channel B, the vertex pins on
the east edge beside the south margin, the APB pins on the middle third of
the south edge, ``clk`` and ``rst_n`` at the northwest corner and the test
pins on the west half of the north edge.

Sizes
~~~~~

The sizes come from the traffic at each macro face and at the pin edges.
Every 2 KB SRAM has 72 used pins on its port 0 face, 35 on its port 1 face,
10 on its port 0 side and 6 on its port 1 side. The 1 KB SRAMs have 74, 34,
9 and 4. Note that most of each read port's address sits at the port 0 end
of the macro, so the read addresses of bank0, bank1 and ``ucode_hi`` reach
the north margin. The faces that meet each band in this arrangement are:

============== ===================================================== =====
Band           Faces                                                 Pins
============== ===================================================== =====
North margin   bank0, bank1 and ``ucode_hi`` port 0                  218
Channel A      port 1 of all four banks and both microcode macros     208
Channel B      port 0 of bank2, bank3, ``ucode_lo``, ``ibuf``,        362
               ``obuf``
South margin   port 1 of ``ibuf`` and ``obuf``                          70
============== ===================================================== =====

The free height is shared in the proportions 45, 105, 130 and 60 from the
north margin down (42.0, 97.9, 121.2 and 56.0 um). The channels follow their
face pins, channel A with room for the lanes' multipliers beside the read
faces, and channel B also with room for what the later stages add at its
five faces: the clock tree, its gate copies and repair grew it by 9 points
of its free area from placement to the routed design of release 1.1, for
the logic that stands there, while the north margin held 7.5% of its 40%.
Release 1.2 therefore moved two rows of the 6.9 um macro grid (13.8 um)
from the north margin to channel B, and places at 0.56 density, which
keeps the slot at release 1.1's density (trials h1 to h6, recorded with
the runs). The south margin must also take the 67 vertex pins, which need 46 um
of met3 tracks at the east edge, and the north margin the port 0 logic of
three macros. The side margins are 30 um, enough for the drivers of the
port 0 side faces and the routes round the outer macros. The east margin
beside ``obuf`` is 50 um, because the vertex pins' registers and routes
crowd the southeast corner. The two gaps of each full tier share the rest
of the width (92.4 um each).

A net whose pins lie on both sides of a full tier must cross it in its free
columns. Their met2 and met4 tracks, less the route stage's layer
adjustments and the strap pairs, give the north and middle tiers 717
tracks each. Counted by the wiring that runs through each free column for
at least half the tier's height, buffers joined, 361 nets cross the north
tier of the placed design and 428 the middle tier (``make traffic``). The
south tier is crossed in the slot.

The requirement sizes the outline for 46% starting utilization, counted as
standard-cell area after the scan swap over the core less the macro
footprints. With the measured 333,256 um2 that is a core of 2.813 mm2
(1,936.7 by 1,452.5 um, or 1,939 by 1,455 um on the routing grid with the
edge rows), which leaves 91 um of width beside each full tier. Three
arrangements were tried there (the first pass's grid, a slot at the east
end of the middle tier, and this one), and each overflowed global routing
by at least 16,000 gcell edges, most of them over the SRAMs: the nets that
must cross a full tier exceeded the 255 tracks of its free columns. This
arrangement was then taken up from 20%. Its routing closes at 28% and
fails at 30%, where the overflow gathers round the input buffer and the
command pins. The layout therefore uses 28.1% (2,090.7 by 1,566.7 um,
3.276 mm2, against 2.85 mm2 at 46%). A fourth attempt put a bank port
unit at each bank's port 0 face, so that only a shared write bus and the
constant path cross the tiers. It took the port 0 traffic off the tiers,
but the grown central logic then spilled out of the slot and channel B,
and no point from 46% down to 29% routed within the release's overflow.
The band densities allow about 40% for the netlist as it grows through the
layout. A fifth attempt (release 1.3) recovered area after timing repair
(2.0% of the routed cells) and took this arrangement to 29%, also with
channel A taller, on five placements: global routing overflowed along
channel A and at the macro faces beside it, by 819 to 2,380 gcell edges,
and the one placement within release 1.1's overflow missed setup by 0.52
ns there. This is an open item against the requirement.

============== =========== ============ ========== ========== =======
Region         Free (um2)  Placed (um2) Placed     Routed     Limit
============== =========== ============ ========== ========== =======
North margin   87,747      5,286        6.0%       9.7%       40%
Channel A      188,744     79,706       42.2%      45.4%      65%
Slot           268,254     161,985      60.4%      66.4%      70%
Channel B      246,181     127,819      51.9%      60.4%      65%
South margin   116,996     36,729       31.4%      35.4%      40%
Gaps, margins  278,964     44,913       16.1%      18.1%      25%
============== =========== ============ ========== ========== =======

The densities are those of release 1.3's run r22, on the placed design,
whose repair already brings the cell area to 1.38 times the scan-swapped
netlist's (the same placement as release 1.2's), and on the routed design,
as the floorplan check judges them there, without fill and taps. Area
recovery after repair at the clock tree and on the global routes took
routed channel B from 61.0% to 60.4% and the slot from 68.1% to 66.4%. Each limit follows the region's traffic. The slot holds logic
with few macro pins at its edge, and about 70% is the routed density at
which such logic still routes on met1 to met4. The channels also carry the
faces' nets along them, and the margins and the gaps between the macros
mainly carry routes round and past them. Rows narrower than 14 um beside a
macro are not used, because they would get no tap cells.

Every SRAM input is driven from within 15 um of its pin. The run-time LEF
gives an SRAM input 0.06 um2 of gate area, so a long wire into it meets the
antenna rule only with its driver's diffusion credited, and sign-off's
antenna check does not always credit it at an SRAM pin where the router's
check does. After repair on the global routes, a buffer or inverter that
drives an SRAM input alone moves to the pin, any other far driver gets a
``buf_4`` at the pin, and the nets into SRAM inputs are left alone by later
repair. The long wire then ends on a standard cell's gate, which both
checks treat alike. The flow's last stage runs sign-off's antenna check
over the whole design, with the same LEFs, and stops on any violation.
SRAM outputs that drive long nets get a ``buf_4`` at the pin as well.

Clock tree
----------

``clk`` enters at the northwest corner. The tree is built by script, and
every sink sits the same number of stages from the trunk:

* a trunk of two ``clkinv_16``, at the pin and about 1,030 um along it,
  running along the north margin and down the north and middle tiers'
  west gap to a hub in channel B above the middle of the slot, 2,050 um in
  all;
* root cells on the trunk: ``clkbuf_16`` at the hub, ``clkbuf_16`` where
  the trunk crosses channel A, and ``clkinv_16`` at the trunk's corner in
  the north margin, behind the first repeater. Each drives up to six hub
  inverters of its region: the north tier and margin from the corner,
  channel A and the upper half of the middle tier from the crossing, and
  every other sink from the hub;
* hub inverters (``clkinv_16``), each placed part of the way from its root
  toward up to three branches;
* branch inverters (``clkinv_16``), each at the middle of up to 16 loads
  within 300 um;
* one leaf stage: a clock gate, or a copy of it, beside each cluster of up
  to 6 of its flops within a half perimeter of 100 um, or a ``clkbuf_8``
  over up to 8 free sinks. The SRAM clock pins sit on these leaves with the
  flops.

The trunk uses inverters where the plan named ``clkbuf_16``, because an
inverter stage is 0.1 to 0.2 ns faster at the slow corner. A clock gate
whose flops spread wider than a cluster gets a copy beside each further
cluster, each copy driven from the original's enable and test-enable nets,
so the 127 gates of the RTL become several hundred in the layout. The
wires above the leaves reach no register and are routed on met3 and met4
at twice the width and spacing, and the detailed route takes every clock
net first so that they keep to those layers. ``pclk`` gets the same kind
of tree from its pin in the APB area.

The north tier and margin and channel A take the clock from the trunk
where it passes them. In release 1.0 every sink hung below the hub, so the
north margin's clock ran 1 mm down to the hub and back up. Those sinks were
the latest, and balancing slowed every other sink to them: 3.63 ns of
insertion at ss on sign-off's parasitics. Fed from the trunk, they are the
earliest before balancing, and the latest hub inverter sets the insertion.

Early units are slowed to the latest of their set by delay cells in front
and then by smaller sizes: leaves within a branch (down to ``clkbuf_4``),
branches behind a hub inverter, then all hub inverters of ``clk``
together. The balancing times the tree on placement estimates with the
fitted figures of the double-width clock wires (``flow/rc.tcl``), which
put the mean sink within 0.1% of sign-off's on release 1.0's tree.

On sign-off's parasitics, over all 6,595 ``clk`` sinks:

=========== ================ ================ ================ ==============
Tree        ss insertion,    tt insertion,    ff insertion,    Clock-pin slew
            skew (ns)        skew (ns)        skew (ns)        at tt
=========== ================ ================ ================ ==============
Release 1.0 3.627, 0.631     2.042, 0.345     1.353, 0.215     151.8 ps
Release 1.1 3.332, 0.636     1.901, 0.373     1.283, 0.249     138.9 ps
=========== ================ ================ ================ ==============

After routing, the last-fix stage times the tree on the flow's extraction
of the routed wires. A clock net whose clock pins read over 0.19 ns of
slew at ss, the tree's 0.2 ns rule less a little, takes the next drive of
its buffer or inverter, and behind a gate copy that is already the largest
clock gate (``sdlclkp_4``) a further copy takes the half of the flops on
the far side of their box. A new copy is named and driven as the tree's
copies are. A net behind the largest buffer or inverter is left: split,
such inverters loaded the net before them past the 0.5 ns slew limit. In
the release run the stage resized or split the drivers of 37 nets in two
rounds.

The limits are 3.5 ns of insertion delay and 0.7 ns of skew over all sinks,
SRAM pins included, at every corner. The tree builder of the layout tool,
run from the pin with a skew bound, reached 4.25 ns at the slow corner,
and with the trunk and the gated nets listed 6.5 ns, so it is not used.

Reset tree
----------

The core reset leaves the synchronizer's bypass mux (``u_core_reset``) and
reaches the reset and set pins of about 1,560 flops, the spare flops
included. The clock tree stage builds a placed tree for it, after the
clock tree and before timing repair, and holds its cells and nets against
repair:

* a trunk of ``buf_16`` repeaters from the ``rst_n`` pin at the northwest
  corner to the mux, through the nearest free column;
* leaves (``buf_12``) beside clusters of up to 20 pins within 150 um,
  branches (``buf_16``) over up to 6 leaves within 250 um, and hubs
  (``buf_16``) over up to 4 branches within 400 um, each kept to one band
  or column;
* taps over up to 6 hubs, fed from a root cell at the mux, with lines of
  ``buf_16`` repeaters about every 400 um that run through the free
  columns.

The mux is sized to ``mux2i_4`` and followed by an inverter that restores
the polarity. A tree net whose slew exceeds 0.45 ns before repair is
released to repair, which buffers it, and so is one that exceeds it on
the extracted wires of the routed design, in the last-fix stage: a line
forced round a macro read 0.52 ns at its next repeater there. The stage
prints the reset's arrival in capture and func mode at every later stage.

Power grid
----------

The supplies are ``VPWR`` and ``VGND``. Standard-cell rows have met1 rails,
joined by via stacks to vertical met4 strap pairs of 1.6 um at a pitch of
about 55 um, with a pair against each vertical SRAM edge. The met4 straps
are the block's supply pins. The SRAM rings can be reached only from met5,
so short horizontal met5 straps of 3.2 um cross each SRAM's ring sides and
join the met4 straps beside it. They lie on the tracks of the SoC's met5
grid (see the integration notes), so they become part of it. No signal uses
met5.

Size and LANES
--------------

The first synthesis of the full RTL at the slow corner gave these counts
(standard cells, macros excluded):

===== ======= ==============================================
LANES Cells   Note
===== ======= ==============================================
4     28,880  chosen: nearer the planned 38,000
2     26,424
===== ======= ==============================================

LANES is 4. The design is smaller than the plan's estimate of 38,000
cells, mainly because the sequencer and the lanes came out smaller than
estimated. No logic is added to reach a size.

Test
----

Every flip-flop is a scan flop. The layout flow swaps them after the
floorplan and stitches eight chains by location after global placement.
Chains 0 to 6 hold the ``clk`` flops and the spare flops, and chain 7 the
``pclk`` flops, so no chain mixes clocks. No chain ends on the first stage
of a synchronizer. ``scan_en`` drives the clock gates' test enables and the
scan flops through a buffer tree. In test mode both clocks run at 40.0 ns
and the reset synchronizers pass ``rst_n`` and ``presetn`` straight
through.

Spare cells and the respin
--------------------------

Spare groups lie on a grid over every placeable region, with four extra
groups beside lane 2's product registers at the adder tree's input, whose
exponent bits the respin gates, and three beside the status snapshot
register, so that every cell lies within 100 um of a group. A full group
holds two scan flops, two mux2, and nand2, nor2, and2, or2, xor2, two
inverters and a21oi cells. Grid points in the gaps and side margins, where
few cells stand and only the reach asks for a group, get a small group
with one flop and one mux2, and nand2, nor2, and2, or2, xor2, two inverters
and a21oi. With full groups alone the reach needed 3.7% of the cell area.
The reach, not the share, sets the count of groups, so the small groups are
sized for the share: with one inverter and no or2 or xor2 they held 2.92%
of the routed cell area (run r11). The routed design's share and farthest
cell are in the README's table.
Spare flops are clocked by ``clk``, reset by the core reset (``sdfrtp``),
chained, and have D tied low.

Timing repair at 10.0 ns grows the other cells after the spare stage, and
the routed design's groups held 2.98% of them (run r24). The last-fix
stage on the routed design therefore adds groups of logic cells only, each
with its own tie cell (one mux2, and nand2, nor2, and2, or2, xor2, two
inverters and a21oi): two beside the diffuse register's input driver and
two beside ``color_over_one``'s driver, where the respin's inverter chains
start, and then one at a time where a cell lies farthest from a group,
until the groups hold 3.05% of the other cells. They have no flop, because
a flop added on the routed design would have to join a scan chain, the
clock tree and the core reset. ``color_over_one``'s driver, which drives
nothing in the base, takes its strongest drive (``nor3b_4``) in the same
stage, since a metal-only change cannot resize it and its ``nor3b_1``
read 0.58 ns of slew at a spare inverter 20 um away.

The base design keeps three points for the respin:

* ``u_array.diffuse_not_positive``, the light's "diffuse not positive"
  condition timed with its specular product (see Control and status), and
  the register chain ``diffuse_off`` behind it.
* ``u_out.color_over_one``, the color-saturation condition.
* ``u_apb.status_core[3]``, the snapshot flop of STATUS bit 3, whose D pin
  is tied low in the base.

The respin (revision 1) is an RTL patch on a copy of the frozen RTL and a
layout stage on the routed base that rewires spare cells only. Layers
through li1 stay unchanged. Only mcon and met1 to met4 with their vias
change, and no cell is added, moved or resized.

* Point 1 zeroes a light's specular term when its diffuse dot product is
  not positive, by forcing the exponent bits 22 to 15 of lane 2's product
  to zero while the delayed flag is high. An F24 word with exponent 0 is
  zero, and the adder then returns the other operand, so the result is
  that of a zero product. Each bit takes a nand2 or an a21oi and an
  inverter of a group beside the adder tree. Four spare flops in those
  groups hold copies of the inverted flag, one cycle ahead from the flag
  register's own input, because the flag's register stands about 400 um
  away in channel B and a chain on the kept net made it the adder's latest
  input. A chain of spare inverters carries that input to the copies, with
  a branch from the nearest chain net of the right parity to each copy
  where the copies do not fit one last stretch.
* Point 2 adds the sticky color-saturation flag: a spare flop beside the
  status register's bit 3, whose next state is ``color_over_one`` or the
  flag while ``status_take`` is low (a mux2 and an or2), feeds the D pin of
  ``status_core[3]``. The layout places that bit beside
  ``color_over_one``'s driver, so ``color_over_one`` reaches the flag's
  or2 directly (about 90 um), and a chain of spare inverters of an even
  count carries ``status_take`` from the status handshake, about 900 um
  away, to the mux. A net runs straight to its loads within 100 um of its
  driver, or 30 um for a driver of the smallest drives, and otherwise
  through a chain whose first inverter lies that near.

The copies of the flag reset low with the spare flops, which gates lane 2
only while the array is empty after reset.

A metal-only change cannot resize or add a cell to win back slack, so the
base keeps the slack of the logic that the respin extends: the layout's
area recovery after timing repair leaves the cells of lane 2's exponent
bits into the adder tree, of the diffuse condition's register with the
logic before it and of the logic into ``color_over_one`` as they are, and
every layout stage from placement on reports those paths' worst slack.

RTL freeze
----------

The RTL was frozen at commit e5f2ff2, after the first pass of the full
design through layout and sign-off. The runs of that pass called for one
RTL change, the registered light-relative row of the sequencer, which that
commit holds. A later change to the RTL needs a reason from a report, a
review or a failing test, and goes through the bench, equivalence and
sign-off runs again.

Verification
------------

The reference model (``model/tnl_model.py``) follows this specification bit
for bit and writes the expected output of every case in ``tests/cases``.
The top-level testbench ``tb_morwong_tnl`` plays those cases into the RTL
and compares every output beat. Its twelve runs are:

================ ================================================================
Run              What it shows
================ ================================================================
workload         Sustained position-only and two-light draws; throughput figures
latency          Position-only vertices one at a time; the latency figure
small_draws      Draws of six vertices with a matrix change before each
versions         Slot reuse, shared versions, empty draws, unwritten rows, merges,
                 merges that meet state packets and empty draws, and merge time
viewport         Two draws that differ only in viewport and color
lights           Eight lights, saturation, perpendicular and back-facing lights,
                 reserved sources and draws without normals
protocol         Every packet error, followed by normal traffic
arith            Number-format corners, then colors exactly at 1.0
apb              Registers, refused microcode writes, RUN, parity and snapshot
reset_core       ``rst_n`` alone in traffic and in each handshake phase
reset_apb        ``presetn`` alone in traffic and in each handshake phase
backpressure     Random gaps on both streams, long output stalls, and stalls of 1
                 to 10 cycles at each phase of a vertex under sustained load
================ ================================================================

With LANES 4 the runs measure a position-only latency of 24 cycles, 4.00
cycles per position-only vertex and 24.37 cycles per two-light vertex.
Line and branch coverage of the RTL over all runs are 99.5% and 99.2%. The
sign-off mutant draw catches 29 of 30 mutants over all modules and 20 of 20
in control logic. Coverage and the mutant draw are of the LANES 4 design,
which holds none of the logic that only LANES 2 builds.

The same runs are made at LANES 2, on a copy of the package with
``LANES = 2``, in the four-state simulator, and each must show CONFIG
reading 2 lanes. They are the only runs of the array's two-pass logic
(the held words 2 and 3, the second pass of the operand registers and the
partial-sum adder) and of the sequencer's issue every second cycle.
Backpressure is not run at LANES 2: its stall part holds the output-stall
limits, which are stated for LANES 4 only, and it fails at any other LANES
value. The eleven other runs pass and measure a position-only latency of 25
cycles, 8.00 cycles per position-only vertex and 34.93 cycles per
two-light vertex. Two one-line faults of the second-pass operand registers,
each alone, fail the latency run at LANES 2: without the B operand of the
second pass the output beats are unknown, and with bit 26 of the held word
2 dropped its parity check fails on good data. The respin's runs at
revision 1 are not made at LANES 2. The one survivor holds an input bit of an exponent
compare in the output unit whose result depends only on two other bits, so
no input can show it.

The testbench takes the revision as ``+revision=N``. At revision 1 it
reads a case's ``.r1`` files where the revision changes the output, and
checks both respin points: ``lights`` also plays ``diffuse_sign`` (diffuse
results of exactly zero, just below and just above zero, with non-zero
specular terms), ``arith`` plays ``color_flag`` (channels exactly at 1.0
and one step above, each channel alone, the flag read, cleared and set
again), ``apb`` moves a saturated vertex across the snapshot edge a cycle
at a time, and ``reset_core`` and ``reset_apb`` assert each reset alone
with the flag set and in the middle of a draw. At revision 0 the same runs
check that STATUS bit 3 stays 0 and that no specular term is dropped. The
base configuration runs the twelve runs at revision 0 and the respin's at
revision 1 on its patched copy of the RTL, and ``tb/respin_base_test.sh``
shows the revision 1 checks failing on the base RTL.
