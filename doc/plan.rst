Prasiolite-RXDSP specification
==============================

Prasiolite-RXDSP is the receive DSP core of a self-coherent Stokes metro
receiver. In every ``clk`` cycle it can take one word of eight Stokes
samples (one symbol per lane) and return one word of eight dual-polarization
soft symbols. Each lane rebuilds the two polarization fields, equalizes
them with a 2x2 complex MIMO, scores each symbol against 16QAM at B test
phases, and later rotates the symbol by the phase that the whole core
decided. The top sums the scores of all lanes over a sliding window, picks
the best phase for each polarization, unwraps it over the full turn and
broadcasts cosine and sine back to every lane.

The design is hardened on ASAP7 as two levels. ``lane_tile`` is one lane,
placed eight times. ``rxdsp`` is the top, which holds the eight tiles, the
four SRAMs and all shared logic. The ports and registers are specified in
``interface.rst``, and the Python model in ``model/`` is the bit-exact
reference for everything below.

The RTL is frozen at commit fbca7e2. A later change to ``rtl/`` needs a
reason from a report, a review or a failing test, and is recorded in
``runs/``. The areas and the outline at freeze are in
``runs/011_rtl_freeze.rst``.

Sizing parameter
----------------

B, the number of test phases per polarization, is the package constant
``B`` in ``rtl/rxdsp_pkg.sv``, and the model reads it from there. It is 7.
At B = 8 the first synthesis came out about 17% above the planned 240,000
placed cells, and B = 6 would shrink the window to three SRAMs where the
core is specified with four. The design accepts 6 to 12. The window stores
2B lane sums of 11 bits per word in ceil(B/2) SRAMs of 32 words by 46 bits,
four sums to a word, so B = 7 needs four SRAMs, the last of them half used.

Data path
---------

All arithmetic below is on two's complement integers. ``>>>`` is an
arithmetic shift right (rounding toward minus infinity), so ``(v + 2^(n-1))
>>> n`` rounds half up. ``sat_n(v)`` clamps v to the n-bit signed range
-2^(n-1) to 2^(n-1)-1.

Symbols are numbered by word k (0 for the first word after a core reset)
and lane i, n = 8k + i. Values of any word before word 0 are zero.

Field rebuild
~~~~~~~~~~~~~

The carrier is sent on X, so the X field is real and serves as the phase
reference. With ``S0 + S1 = 2|X|^2`` and ``S2 + jS3 = 2 X conj(Y)``, both fields
follow from the reciprocal square root of ``P = S0 + S1``.

``P = min(max(S0 + S1, 0), 255)`` addresses a 256-entry table of 10-bit
unsigned values::

    T[0] = 0
    T[p] = floor(512 / sqrt(p) + 0.5)      p = 1 .. 255

so ``T[1] = 512``, ``T[4] = 256`` and ``T[255] = 32``. The three field rails
are::

    x   = min((P * T[P] + 128) >>> 8, 31)
    y_i = sat_6((S2 * T[P] + 128) >>> 8)
    y_q = sat_6((-S3 * T[P] + 128) >>> 8)

x is 0 to 31, y_i and y_q are -32 to 31. For a carrier of amplitude a and a
Y field Y, this gives ``x = 2 sqrt(2) a`` and ``y = 2 sqrt(2) Y``, which keeps
the two fields on one scale. The generator in ``model/`` writes the table
into ``rtl/rxdsp_tables_pkg.sv``.

MIMO
~~~~

Each lane forms two outputs from three neighbouring symbols of both fields,
``x = (x, 0)`` and ``y = (y_i, y_q)``::

    xo[n] = sum_{j=0..2} h[0][j] * x[n-1+j] + h[1][j] * y[n-1+j]
    yo[n] = sum_{j=0..2} h[2][j] * x[n-1+j] + h[3][j] * y[n-1+j]

with the complex product ``(a + jb)(c + jd) = (ac - bd) + j(ad + bc)``. The
taps h are 6-bit signed in each part, 16 standing for 1.0. Each output rail
is::

    out = sat_8((sum + 2) >>> 2)

so the identity taps give four times the field. Symbol n-1 of lane 0 is
lane 7 of the previous word, and symbol n+1 of lane 7 is lane 0 of the next
word. For word 0, lane 0 takes a zero field.

Test phases and metric
~~~~~~~~~~~~~~~~~~~~~~

Cosine and sine come from a quarter-wave table of B+1 entries in Q6::

    Q[m] = floor(64 * sin(m * pi / (2B)) + 0.5)     m = 0 .. B

For B = 7 this is 0, 14, 28, 40, 50, 58, 62, 64. A phase index u of 0
to 4B-1 stands for the angle ``u * pi / (2B)``. Its quadrant ``q = u / B`` and
offset ``m = u % B`` fold the address into the table:

.. list-table::
   :header-rows: 1

   * - q
     - cos
     - sin
   * - 0
     - Q[B-m]
     - Q[m]
   * - 1
     - -Q[m]
     - Q[B-m]
   * - 2
     - -Q[B-m]
     - -Q[m]
   * - 3
     - Q[m]
     - -Q[B-m]

This is the quarter-wave table with address folding of the thesis
*Controllable Current and Voltage Power Sources*, section 4.6.2, where one
quarter of the sine is stored and the phase is transformed into the table
address.

For each polarization p (0 is xo, 1 is yo) and each test phase b = 0 to
B-1, with ``c = Q[B-b]`` and ``s = Q[b]``, the symbol z = (z_i, z_q) is turned
back by the test angle, that is multiplied by ``(c - js)``, exactly as the
rotate unit does::

    r_i = (z_i * c + z_q * s + 32) >>> 6
    r_q = (z_q * c - z_i * s + 32) >>> 6

A symbol that arrived turned by +25.7 degrees (two steps of pi/14 at B = 7)
therefore scores best at b = 2. Each rail is sliced to the nearest 16QAM
level L, which is -96 below -64, -32 from -64 to -1, 32 from 0 to 63, and
96 from 64 up. With ``e = r - L`` on each rail, the metric is::

    metric[p][b] = min((e_i^2 + e_q^2) >> 4, 255)

Each lane produces 2B metrics of 8 bits for every word.

Lane sums and window
~~~~~~~~~~~~~~~~~~~~

The lane sum ``s[p][b](k)`` adds the eight lanes' metrics of word k (11
bits, at most 2,040). The window sum for a window of W words is::

    A[p][b](k) = s[p][b](k-W+1) + ... + s[p][b](k)

15 bits, at most 32,640. The running sum adds the new lane sum and
subtracts the one W words old in the same cycle. This is the recursive
sliding sum of the paper *Hardware Implementation of a Digital Demodulator
"as a Whole" of Coded Phase-Shift Keyed Signals*, which builds each sum
from the previous one and the stored past terms instead of adding all W
terms again.

The window is cleared by a core reset, a change of W (a write, or an AXI
reset that returns it to 8) and a restart. After a clear it fills again:
the first W words after the clear are added with nothing subtracted, and
the window is full from the W-th of them on. Lane sums from before the
clear never enter it.

Window storage
~~~~~~~~~~~~~~

Sum index ``q = pB + b`` goes to SRAM ``q / 4`` in bits ``11(q%4)+10 : 11(q%4)``.
Unused bits are written as zero. Each run cycle that adds a real word
writes its lane sums at the write pointer and advances the pointer, modulo
32. The value W words old is read two cycles ahead and registered once
after the SRAM, because the SRAM's access time leaves too little of the
cycle for the add and subtract that follow. The read port is enabled in
every cycle at address ``wptr + run + run_next - W``, where ``wptr`` is the
pointer now, ``run`` says that the coming edge is a run edge and
``run_next`` that the edge after it is one too. A stall therefore reads the
same word again, and the read data is never lost. Read and write never
meet on one address, because W is 4 to 16 and the depth is 32. The SRAM's read data is unknown when its read port is not
enabled, and its contents are unknown after power-up, so the fill rule
above keeps both out of the sums.

Pick and unwrap
~~~~~~~~~~~~~~~

For each word whose window is full, each polarization picks
``b_p = argmin_b A[p][b](k)``, taking the lowest b on ties. 16QAM looks the
same after a quarter turn, so b only tells the phase modulo a quarter turn.
The unwrap keeps a phase index u_p of 0 to 4B-1 and moves it to the value
congruent to b_p modulo B that lies closest::

    d   = (b_p - u_p) mod B
    u_p = (u_p + d) mod 4B          if 2d <= B
    u_p = (u_p + d - B) mod 4B      otherwise

A step of exactly a half quarter-turn (2d = B) goes forward. A core reset
sets u_p to 0. While the window is not full, u_p holds its value, because
the all-zero sums of an empty window would tie at b = 0 and slip the phase
by a quarter turn.

Rotation
~~~~~~~~

Word k is rotated by the phase that holds after word k has been decided,
that is u_p from the window ending at word k, or the held value if that
window was not full. With cos and sin of u_p from the folded table, each
MIMO output is multiplied by ``(cos - j sin)``::

    o_i = sat_8((z_i * cos + z_q * sin + 32) >>> 6)
    o_q = sat_8((z_q * cos - z_i * sin + 32) >>> 6)

The soft output lane holds ``x_i, x_q, y_i, y_q`` of the rotated xo and yo.

Taps
~~~~

The active set of 12 taps comes from the shadow set in the register file
on a commit. Its reset value is the identity. Let P be the number of words
taken into the pipeline (popped from the input buffer) before the ``clk``
edge that loads the active set. The new set is used from word P - 8 on,
in every lane. The window obeys a similar rule: after a clear at an edge
with P words popped, word P - 20 is the first one in the new window. Both
numbers follow from the pipeline below, and while the core is idle P is
simply the number of words transferred. The clear empties the window
at that edge, so word P - 21, whose sum the window held, belongs to no
window and keeps the held phase. A commit or clear with P below 8 or 20
applies from word 0.

Pipeline
--------

The core is a lock-step pipeline with no valid bit inside. Every pipeline
register moves on a run cycle and holds otherwise. A run cycle takes one
word from the input buffer into the pipeline, and once the pipeline has
filled it puts one word into the output buffer. Position t below is the
number of run cycles after the word left the input buffer.

.. list-table::
   :header-rows: 1

   * - t
     - Level
     - Register
   * - 0
     - top, west
     - ingress output register, popped from the input buffer
   * - 1
     - top
     - lane relay (channel or center), equal count for every lane
   * - 2
     - tile
     - lane input register
   * - 3
     - tile
     - P, S2, S3
   * - 4
     - tile
     - table value T[P], P, S2, S3
   * - 5
     - tile
     - products P*T, S2*T, -S3*T
   * - 6
     - tile
     - field F0 (x, y_i, y_q), exported as the early copy
   * - 7, 8
     - tile
     - field F1, F2 (F2 exported as the late copy to both neighbours)
   * - 9
     - tile
     - field F3, with the neighbours' fields in the tile's input registers
   * - 10
     - tile
     - MIMO products
   * - 11
     - tile
     - MIMO partial sums
   * - 12
     - tile
     - MIMO output, rounded and saturated
   * - 13
     - tile
     - test rotation products
   * - 14
     - tile
     - rotated, rounded and sliced errors
   * - 15
     - tile
     - squares
   * - 16
     - tile
     - metric output register
   * - 17
     - top, channel
     - pair sums (tiles 0+1, 2+3, 4+5, 6+7), 9 bits
   * - 18
     - top, beside the center
     - half sums (tiles 0 to 3 west of the center, 4 to 7 east of it), 10
       bits
   * - 19
     - top, center
     - lane sums, 11 bits
   * - 20
     - top, center
     - window accumulators, 15 bits; the lane sum is written to the SRAM at
       the same edge
   * - 21
     - top, center
     - pick
   * - 22
     - top, center
     - unwrap
   * - 23
     - top, center
     - cosine and sine
   * - 24, 25
     - top, center
     - pad registers
   * - 26
     - top, center
     - broadcast register (cos, sin, active taps)
   * - 27
     - tile
     - broadcast input register, and the held symbol at the end of the hold
   * - 28
     - tile
     - rotation products
   * - 29
     - tile
     - soft output register, rounded and saturated
   * - 30
     - top
     - soft relay (center or channel), equal count for every lane
   * - 31
     - top, east
     - egress, pushed into the output buffer

The phase loop runs from the tile's metric register (16) to the same tile's
broadcast input register (27): 11 register-to-register steps for every
tile, with two pad registers making up the count. The hold delays the
MIMO output by the metric depth (4) plus the loop (11), 15 registers, so
the symbol of word k meets the phase from the window ending at word k. A
relay added later on the loop replaces a pad, and the tile does not
change. The half sums at 18 are such a relay: the first placement of the
top missed the pair-sum to lane-sum path by 89 ps (a wire of about 200 um
and a four-operand add in one cycle), so one pad moved there.

The taps in the broadcast input register feed the MIMO products at
position 10 of the word behind, which is where the P - 8 rule of the taps
comes from.

Neighbour fields
~~~~~~~~~~~~~~~~

One tile design serves every position. Each tile exports F0 (early copy)
and F2 (late copy). A tile's west input is the late copy of the tile to its
west, and its east input the late copy of the tile to its east, each
registered on entry, so both hold word k when F3 does. Tile 0's west input
comes from tile 7's late copy through one relay register at the center,
so it holds lane 7 of word k-1. Tile 7's east input comes from tile 0's
early copy through the same kind of relay, so it holds lane 0 of word k+1.
Until word 0 has passed, the top forces the west relay to zero, so that
lane 0 of word 0 sees a zero field.

Tile ports
~~~~~~~~~~

Every tile port is registered inside the tile. Formats are fixed here
because the tile and the top are built separately.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Description
   * - ``clk``
     - in
     - north
     - core clock
   * - ``run_next``
     - in
     - north
     - captured every cycle in the tile's stall register, whose output
       enables every other register of the tile
   * - ``lane_in[31:0]``
     - in
     - west
     - S0, S1, S2, S3 from the low byte up (position 2)
   * - ``field_west[16:0]``, ``field_east[16:0]``
     - in
     - west, east
     - neighbour fields (position 9)
   * - ``field_to_west[16:0]``, ``field_to_east[16:0]``
     - out
     - west, east
     - late copy F2, one register driving both ports
   * - ``field_early[16:0]``
     - out
     - east
     - early copy F0
   * - ``metric[16B-1:0]``
     - out
     - north
     - metric of polarization p and test phase b in bits
       ``8(pB+b)+7 : 8(pB+b)``
   * - ``bcast[175:0]``
     - in
     - north
     - tap t in bits ``12t+11 : 12t`` (real part low), then cos and sin of
       x in bits 151:144 and 159:152, and of y in bits 167:160 and 175:168
   * - ``soft_out[31:0]``
     - out
     - east
     - x_i, x_q, y_i, y_q from the low byte up (position 29)
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - south
     - scan, stitched after synthesis (outputs low in the RTL)

A field packs x in bits 4:0, y_i in bits 10:5 and y_q in bits 16:11. x
needs only five bits because it is never negative.

Stall and flow control
----------------------

A run cycle happens when the input buffer holds a word and the output
buffer has room for one. Nothing else stalls the core.

The flow controller at the center decides ``run_next`` one cycle ahead
from registered counts. The decision is captured in replicated stall
registers, one in each tile, one in each top region (west, center, east)
and one in each channel that holds relay or pair-sum registers. Every
replica drives only the enables of its own region, so the long wire lies
before a register and the fan-out after it is local. All replicas capture
the same value at the same edge, so the registered stall reaches every
pipeline register in the same cycle without any multicycle exception.
Synthesis turns the enables into clock gates, whose test enable is
``scan_en``.

The controller knows the pops that it orders at once. It learns of pushes
into the input buffer and of pops from the output buffer a fixed number of
cycles late, through registers across half the die. Each buffer must cover
that round trip, or the core would stall while a word is on its way. For
the input buffer, a word transferred at edge e is written at e+1. Its
notice reaches the controller after the relay registers, the controller's
decision is registered, the replica is registered and the pop happens at
the next edge. The RTL documents its exact count, and the depth is that
round trip plus one entry, six words of 256 bits at each end. The output
buffer follows the same rule for the pop notices. The throughput run of
the testbench holds the input valid and ``soft_ready`` high and must see
eight symbols in every cycle.

``stokes_ready`` is driven by the ingress from its own occupancy, counting
the word that may still be in its port register, so a compliant converter
never finds the buffer full.

After a core reset the pipeline holds stale data. The controller counts
run cycles up to 31, and only words at position 31 that came from the
input buffer are pushed. The window adds only real words, and the pick
waits for a full window as after any clear.

Flat timing of the stall and the broadcast
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` times the top's final netlist with the eight tiles'
final netlists and both levels' SPEF in one OpenSTA run, with no
multicycle or false path. The stall group has 18 registers (the
registered decision, its replicas and every tile's ``run`` register), the
broadcast group 1,781 (the center's broadcast registers and every tile's
copy). Worst paths on run 039's final layout, in ps:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Stall setup
     - Stall hold
     - Broadcast setup
     - Broadcast hold
   * - SS, func
     - +75.6 at ``g_tile[7].u_tile/run_reg/D``
     - +27.1 at ``u_window.length[3]_reg/SI``
     - +63.5 at ``g_tile[1].u_tile/u_mimo.im_i[1][9]_reg/D``
     - +19.9 at ``u_broadcast.bcast[97]_reg/D``
   * - SS, shift
     - +9,166.6 (same endpoint)
     - +27.1 (same endpoint)
     - +9,154.5 at ``g_tile[0].u_tile/u_mimo.im_i[1][9]_reg/D``
     - +19.9 (same endpoint)
   * - FF, func
     - +377.5 at ``g_tile[7].u_tile/run_reg/D``
     - +4.6 at ``g_tile[3].u_tile/run_reg/SI``
     - +428.4 at ``g_tile[0].u_tile/u_mimo.im_q[0][23]_reg/D``
     - +10.1 at ``g_tile[0].u_tile/broadcast[148]_reg/SI``
   * - FF, shift
     - +9,468.5 (same endpoint)
     - +4.6 (same endpoint)
     - +9,519.4 (same endpoint)
     - +10.1 (same endpoint)

The run passes in every corner and mode: skew across the hierarchy is
87.0 ps at SS and 69.6 ps at FF (run 035: 136.2 and 91.1 ps), since the
third and fourth route ECO rounds brought the tiles' clock pins within
42.6 ps of each other (Clock spine, below). Of the paths that the check
does not judge, three miss setup at SS in func mode, all from ``scan_in``
inputs into tiles (-26.8 ps into tile 7, -18.8 ps into tile 1 and -3.0 ps
into tile 3; they end at the SI pins of the tiles' first scan registers,
which func mode, with ``scan_en`` at 0, does not select), and three miss hold at SS in shift mode by 0.5 to 0.8 ps,
from the inputs ``s_axi_rready`` and ``s_axi_awaddr[4]`` into the AXI
port's registers. Run 037's hold miss of 0.6 ps at SS from tile 3 to the
center's soft relay is gone in run 039, whose route ECO round added one
hold buffer. The top's sign-off, timing the tile by its Liberty view and
the ports by their budgets, passes all of these paths.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Description
   * - ``clk``
     - Core clock, 0.909 ns. Every tile register and every core register
       of the top.
   * - ``aclk``
     - AXI clock, 1.818 ns, divided from ``clk`` outside the core with
       coincident rising edges. The AXI port, the register file and the
       copies of core state. Timed with ``clk`` as one synchronous system.
   * - ``rst_n``
     - Synchronous core reset. At least 16 ``clk`` cycles.
   * - ``aresetn``
     - Synchronous AXI reset. At least 8 ``aclk`` cycles.
   * - ``func``
     - Both clocks at speed, ``scan_en`` low.
   * - ``shift``
     - Both clocks at 10 ns, ``scan_en`` high.

Data crosses between the two clocks without synchronizers, because their
edges are fixed to each other and the paths are timed. A value from the
``aclk`` domain is stable for two ``clk`` cycles, and ``clk``-domain logic
that must act once per ``aclk`` write (commit, restart) compares the value
with its own copy from the previous ``clk`` edge. A value from the ``clk``
domain is copied at every ``aclk`` edge.

The tiles have no reset, because they hold only data. The core reset
clears the buffers, the flow controller, the pipeline fill count, the
window, the pick, the unwrap (phase 0, cosine 64 and sine 0), the active
taps (identity), the counts and the lost flag. It is registered at the pin
and once more in each region, so its minimum length of 16 cycles covers the
two register stages, the six-entry buffers and the notice registers with
margin. The AXI reset clears the AXI port, the register file (W to 8, taps
to the identity) and the status copies. It is at least 8 ``aclk`` cycles so
that a transaction in progress is abandoned cleanly on both sides of the
port registers. Neither reset touches the other domain, except that W
returning to its default clears the window.

Floorplan
---------

The die is long and narrow (5:1), between the transmit DSP to the north and
the next wavelength's receive core to the south. From west to east it
holds the west region (ingress, AXI port registers at its north end), tiles
0 to 3, the center region (SRAMs, lane sums, window, pick, unwrap, trig,
taps, register file), tiles 4 to 7 and the east region (egress). The sizes
are derived from the first synthesis in ``runs/``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``stokes_data``, ``stokes_valid``, ``stokes_ready``
   * - east
     - ``soft_data``, ``soft_valid``, ``soft_ready``
   * - north, west end
     - ``aclk``, ``aresetn``, ``s_axi_*``
   * - north, center
     - ``clk``, ``rst_n``
   * - south, center
     - ``scan_en``, ``scan_in``, ``scan_out``

Each tile spans the core height. Its lane input and west field are on its
west edge, its soft output, east field and early copy on its east edge, and
its metrics, broadcast input and ``run_next`` on its north edge. Tiles route
on M1 to M5 with their power pins as M5 straps. The top routes on M1 to M7,
and runs the metrics, the broadcast and the lane buses east and west over
the tiles on M6, with drops on M7. Its power mesh is on M8 and M9.

Regions and channels
~~~~~~~~~~~~~~~~~~~~

The top's own logic sits in three regions and four pair channels, and the
repeaters of its long buses in all six channels between neighbouring
tiles. A region's cells are those of its modules, found by name.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - west
     - ingress, lane relays of lanes 0 to 3, AXI port registers, west reset
       and stall replica
   * - center
     - SRAMs, lane and half sums, pick, unwrap, trig, taps, broadcast,
       register file, flow controller, lane relays of lanes 4 to 7, soft
       relays of tiles 0 to 3, wrap relays
   * - window (the center's part east of the SRAM column)
     - window, with every cell on the SRAMs' pins
   * - east
     - egress, soft relays of tiles 4 to 7, east reset and stall replica
   * - pair k (channel between tiles 2k and 2k+1)
     - pair sum k and its stall replica

Synthesis keeps the names of registers but not of the gates between them,
so each gate joins the region of the first register whose input cone holds
it, and each clock gate joins the region of the registers that it clocks.
The SRAMs' inputs start cones of the window region too, so the cells that
drive or read the SRAMs all sit between the column and tile 4, on the
side that the pins face. Without that region the window's registers
spread over the whole center, and at placement 96 of the 165 cells on
the first SRAM's pins lay west of it (run 043's first floorplan).
Global placement runs without bounds. Every cell whose center then lies
outside its region is moved to the nearest free site inside it, and
legalization settles the overlaps.

Every net that reaches more than 150 um from its driver gets repeaters
(BUFx4) in the channels that it crosses, no more than 150 um apart, placed
before global placement at the height of its tile pins (or of its own pins
after a first placement, where it has no tile pins) and held FIRM. Plain
channels are taken before pair channels, so the pair channels keep their
room for the pair sums. A repeater's slot is as wide as a BUFx6f, so
timing repair can size it up in place. Each repeated net then runs on M6
from channel to channel at the height of its pins.

The span comes from the wire. For a BUFx4 at SS (1.29 ps/fF of drive, 0.53
fF of input) on M6 (11.9 ohm and 0.176 fF per um), a stage of length L
takes about 24.7 + 0.233 L + 0.00104 L\ :sup:`2` ps. Per um this is
flattest at L = 154 um, and it stays within 0.55 to 0.58 ps/um from 100 to
200 um. The output slew at 150 um is about 100 ps by the same estimate,
well inside the slew limit. Timing repair, however, estimates every signal wire at 32 ohm/um and
buffers any wire over 151 um, so the span is held to 150 um. From the
center, the plain channels between tiles 1 and 2 and between tiles 5 and 6
are 145 um away, and from there every tile pin and the outer regions are
within 150 um. Most buses therefore get one repeater on each side of the
center, in a plain channel.

A first plan put one repeater in every channel that a bus crosses (65 um
apart, 4,608 repeaters). The channel between tiles 2 and 3 then held about
1,000 repeaters beside its pair sum at 64% density, and its pair sum missed
setup by 298 ps at global route, on detours around the congestion there
(run 017).

The channel widths come from their contents. A plain channel holds up to
837 repeaters, one BUFx6f slot each (120 um2). At most 15.6 buses per um of
height can cross a channel on M6 (one per track), and each needs one slot,
so four slots per row are enough for any band of buses. That is 2.2 um of
slots plus the end caps, 2.592 um.

A pair channel holds its pair sum and stall replica (about 87 um2) and up
to 319 repeaters. In a 2.592 um channel the pair sum filled the whole
height, its adder chains strung cells up to 50 um apart, and pair sums 0
and 1 missed setup by 113 and 188 ps after routing (run 017). Its inputs
come from the metric pins on the north edges of the two tiles beside it,
so each pair region now keeps to a band under the north edge, as tall as
its cells need at 60% density. A 3.888 um channel (3.456 um of sites
inside the 0.216 um clearance) gives a band of 40.5 um, and every cell of
the pair region is placed in it after global placement. Every channel is
far inside the 12 um limit, and the regions take the rest of the outline.

The regions' widths follow what they hold after the clock tree, not only at
the floorplan. In run 021 (west 16.848, center 33.264 and east 13.824 um)
the cells after global route covered 78% of the west region's free area,
71% of the center's and 67% of the east's. Most of the west's surplus was
hold buffers on the converter inputs, which the hold buffers of the library
now cover in about half the area (doc/flow.rst). The west takes 0.432 um
and the center gives 0.864 um, which brings the top's start to 51.1%,
inside the 52% +-1% of the targets. After global route in run 022 the
three regions stand at 72%, 71% and 68%. A trial with the pair band at
45% density (54 um, run 023) left pair channel 1 with the same eight 5.4 um
bins over 95%, which hold the pair sum's gates and about 12 um2 of repair
buffers each, so the band stays at 60%.

Those repair buffers were not the pair sum's. In runs 028 and 029 the
broadcast's chains from the center to tiles 0 to 2 got 124 to 166 BUFx12
and BUFx12f from repair inside pair channel 1, where they took the band
and pushed the pair sum's gates 10 to 15 um further down. The first
stretch of each chain, up to 150 um to its first channel repeater, was
driven by whatever drove the net: at run 029's global route 600 of the 603
planned nets over the slew limit were such stretches, driven by an
SDFHx1's QN or an INVx1 to INVx3. Since run 030 each chain whose driver is
not a tile pin starts at a planned BUFx4 on the free site nearest its
driver, in the driver's region, which takes the chain's tile pins and
repeaters and leaves the driver its local loads. Global-route repair then
added 95 buffers on 59 nets (1,007 on 623 in run 029), and pair channel
1 holds 35% of its row area after global route (47% in run 029), with
its lower half nearly empty.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 582.768 x 114.48 um (5.09:1), 66,715 um2
   * - west, center and east regions
     - 17.28, 32.4 and 13.824 um
   * - pair channels
     - 3.888 um, pair region in the north 40.5 um
   * - plain channels
     - 2.592 um
   * - top cells at the floorplan, with taps, ties and repeaters
     - 4,436 um2 over 8,401 um2 of free core (52.8%, run 030, with 309
       port buffers)
   * - planned repeaters in the channels
     - 1,835 (0, 833, 106, 314, 582 and 0 from west to east, run 030)
   * - planned buffers at the start of a chain
     - 1,148, beside each chain's driver in its region (run 030)

Synthesis leaves one tie cell of each kind for the whole die. The low one
fed 60 tile pins and four output buffers 500 um apart, with 2.2 ns of slew
in run 017, so the floorplan gives every tied pin its own tie cell.

Clock spine
~~~~~~~~~~~

``clk`` enters at the north center and runs as a spine of BUFx12f. The
root at the pin feeds an arm driver for each half, placed in the center
region so that both arms have the same length although the pin lies east
of the die's middle. Each arm feeds a node in the middle of its half, and
each of those feeds a node in the two pair channels of its half. A pair
node drives the clock pins of the tiles on both sides of its channel, the
taps of its pair sum, and for the outer pairs the taps of the west or east
region. The root drives the center's taps. Every region has two BUFx8
taps, one for its registers and one for its clock gates. ``aclk`` has the
same two taps in each region that it clocks (west and center), fed from
its pin. Below each tap and each clock gate the tree builder grows an
ordinary tree.

Everything below the root sits at 60% of the core height. The M6 tracks
under the north edge carry the broadcast and metric buses, and a spine
there is detoured by the router. A global route of run 022's clock tree
took the west arm down to 57 to 76 um, and the converter's input
registers arrived 68 ps after the mean at sign-off, although the estimates
had balanced them within 21 ps.

The tile's own tree adds 221 ps at SS (``max_clock_tree_path`` of its
view), so a tile is one of the latest branches although its pin is only
three buffers from the root. The other branches are brought up to the
latest with delay buffers at their roots, the register taps and the clock
gates, which are kept apart so that a delay moves exactly one branch. In
run 017 every branch arrives within 20 ps of the latest, at 485 ps.

The tree builder balances the tiles' pins against the top's branches with
a timing view, not with the tiles' registers, and on run 031 it left the
pins 80 ps apart. The flat run of run 031 (SS, func; each register's
latency written to ``latency.tsv``) shows where the 136.3 ps of skew
across the hierarchy comes from:

.. list-table::
   :header-rows: 1

   * - Registers
     - Latency at SS, ps (min to max)
     - Delay buffers ahead of the pin
   * - tile 1 (earliest)
     - 504.7 to 530.5
     - 3
   * - tiles 0, 6, 7
     - 508.6 to 539.9
     - 3
   * - tiles 2, 5
     - 537.0 to 563.1
     - 4
   * - tile 4
     - 554.4 to 580.4
     - 4
   * - tile 3
     - 580.9 to 606.8
     - 4, and a chain across the tile to its pin
   * - the top's own
     - 470.5 to 558.0
     - (ingress and egress earliest, pair sums latest)

Each tile spreads only 26 ps inside, so the skew is in the pins'
arrival: with the pins of tiles 2 to 5 brought to that of tile 1, the
tiles' latest registers would fall below the top's latest (558.0 ps), and
the top's own spread would bound the skew. Run 034 tried this in a second
route ECO round, by removing one delay buffer (36.8 ps at SS) for each
buffer delay of lateness from the root end of each chain. Those buffers
hung on the spine nets of pair channels 1 and 2, which were then routed
again with 9 to 11 um of M2 and 15 to 30 um of M3, and the pins of tiles
2, 4 and 5 came out 16.5 to 42.0 ps later instead of earlier
(``runs/033_top_eco_second_round.rst``).

The third and fourth route ECO rounds leave the spine nets alone
(``runs/036_top_eco_third_round.rst``). The third removes, from each
chain of four, one buffer between two short nets, nearest the root end
but never the first: the pins of tiles 2, 4 and 5 moved 25 to 26 ps
earlier at SS (run 036). Tile 3's chain runs from its spine node in the
channel west of the tile to its pin on the east edge, and its last buffer,
fed over 64 um, switched in 62 ps. Made a BUFx12f, the cross-tile buffer
found no site beside its driver and was legalized 24 um away, and the pin
came out later (400.6 ps). The fourth round put it back as a BUFx4 beside
its driver and removed the last buffer, so that it drives the pin across
the tile directly. On run 037 the pins arrive at SS between 301.9 ps
(tile 3) and 344.5 ps (tile 4), 42.6 ps apart (run 035: 80.4 ps):

.. list-table::
   :header-rows: 1

   * - Tile
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``clk`` at SS, run 035, ps
     - 324.8
     - 318.1
     - 352.9
     - 398.5
     - 370.6
     - 353.0
     - 326.3
     - 327.9
   * - ``clk`` at SS, run 037, ps
     - 324.5
     - 318.1
     - 327.6
     - 301.9
     - 344.5
     - 328.3
     - 326.3
     - 327.9
   * - delay buffers, run 037
     - 3
     - 3
     - 3
     - 2
     - 3
     - 3
     - 3
     - 3

The tiles' registers then arrive at SS between 491.4 and 555.2 ps and the
top's between 470.4 and 557.9 ps, so the top's own registers set both ends
of the 87.5 ps of skew across the hierarchy (flat run on run 037). The
fifth round leaves the tree as it is; on run 039 the figures are 491.3 to
555.2 ps, 470.8 to 557.9 ps and 87.0 ps.

Power grid
----------

The top brings power in on an M8/M9 mesh under the chip's bumps and hands
it down through via stacks to three kinds of load: the tiles' M5 straps,
the SRAMs' M4 supply bars and its own cell rails. The tile has only M1/M2
rails and M5 straps, which are its power pins. Both grids are built by
``pdngen`` from ``flow/lane_tile.pdn.tcl`` and ``flow/rxdsp.pdn.tcl``, and the
top's script finds the core, the tiles and the SRAMs by query, so it
follows the outline.

Drop budget
~~~~~~~~~~~

The specification allows a static drop under 2% per rail, which we share as
0.6% in the tile and 1.3% in the top. At 0.7 V that is 4.2 mV for the tile
and 9.1 mV for the top. The two figures add only if they meet at the same
points, so the tile's drop is measured from the sites where the top's via
stacks land on its straps, and the top's drop ends at those stacks. We split
the top's 9.1 mV along the path as follows. The mesh gets the largest
share, because the bumps of one supply are 43.2 um apart and M8 and M9 are
thin.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget (mV)
   * - bump pad and M9
     - 3.0
   * - M8, east to west
     - 2.0
   * - via stacks from M8 to M5
     - 1.5
   * - M5 straps, M2 to M5 stacks and M1/M2 rails
     - 2.5

Currents
~~~~~~~~

The currents come from the sign-off power of run 013 with the workload
test, 108.9 mW at TT, which is 155.6 mA on each rail. Note that the
sign-off check counts each SRAM at 9.05 mW, the 6.05 mW of its Liberty view
plus the specification's 3 mW, and the grid is sized for that figure. That
view is typical only, so every drop figure below is an estimate.

.. list-table::
   :header-rows: 1

   * - Region
     - Power (mW)
     - Current per rail (mA)
   * - one tile
     - 6.60
     - 9.4
   * - one SRAM
     - 9.05
     - 12.9
   * - center region logic
     - 3.4
     - 4.9
   * - six channels together
     - 9.5
     - 13.5
   * - west region
     - 4.3
     - 6.2
   * - east region
     - 2.7
     - 3.9

The center column is the hard case. The four SRAMs and the center logic
draw 56.6 mA in a strip about 23 um wide, and the nearest bump columns of
each supply are 19 to 24 um away on either side.

Mesh
~~~~

The kit gives M8 and M9 no resistance, so we take them at M7's 0.401 ohm
per square. Both layers carry only power, so they are made as dense as the
deck allows: 2.0 um straps (the deck's maximum width) with at least 1.0 um
between them.

M9 runs north to south under the bump columns. A VSS strap is placed every
7.2 um from 7.56 um off the die's west edge and a VDD strap 3.2 um east of
each, which puts every bump of the array in ``doc/integration.rst`` over
straps of its own supply, because 7.2 um divides the 43.2 um bump pitch.
A 16 um pad then covers three straps of its supply, and
``signoff/bumps.py`` feeds each at three points. It reads the die and the
straps from the top's DEF and stops if a bump covers no strap of its
supply. M9 covers 28% of the width for each supply.

M8 runs east to west in VSS/VDD pairs 3.0 um apart. The script sets the
pitch to the widest value of at least 6.0 um that puts one pair across the
tiles' mid-height and a strap on each core edge. For a core 110.16 um high
this is 6.573 um, with 17 straps of each supply, so M8 covers 30% of the
height for each supply. The pair at mid-height matters because the top's
ir check loads each tile at the middle of its straps. Without a stack
there, the M5 between the stack and the middle is counted by the top as
well as by the tile.

As a first estimate, 30% of 114.48 um of M8 per supply gives 0.0115 ohm
per um of length. Half of the center column's 56.6 mA crossing 20 um of it
drops 6.5 mV, which is more than the 5.0 mV that the budget gives the
whole mesh. This is why the SRAMs hold the worst point below.

Via stacks
~~~~~~~~~~

Above M5 the stacks use a cut pitch of 0.078 um, and a stack on a 0.12 um
strap has one column of cuts. With V5 at 11.8 ohm and V6 and V7 at 8.2 ohm
per cut, a stack of n rows has 28.2/n ohm.

.. list-table::
   :header-rows: 1

   * - Where
     - M5 straps
     - Rows of cuts
     - Ohm per stack
   * - channels and regions
     - 0.12 um, a pair every 2.7 um
     - 4
     - 7.1
   * - SRAMs
     - 0.312 um, a pair every 1.08 um, four columns
     - 8
     - 0.9
   * - tiles, mid-height pair
     - the tile's own, 0.12 um every 5.4 um
     - 8 (VDD), two stacks of 8 (VSS)
     - 3.5 (VDD), 1.8 (VSS)
   * - tiles, other kept straps
     - the tile's own
     - 2
     - 14.1

A stack blocks M6 and M7 tracks, and M6 is the only east-west layer for
the buses over the tiles (805 wires cross tile 3 and 629 cross the SRAM
column in run 013's route). Over the tiles we therefore keep the two-row
stacks under only seven M8 straps of each supply: the mid-height pair, the
straps at the core's edges and straps evenly between, at most three straps
apart. The script removes the others after ``pdngen`` and fills the
mid-height stacks to 8 rows. Their M6 pad is then 600 nm tall, inside the
deck's 640 nm for a vertical M6 piece (M6.W.2). Run 022 had 14 rows, and
each such stack left 1,068 nm of M6 with notches where the V5 and V6
enclosures differ, which the deck reads as bends (M6.AUX.3). Each filled
stack now gets one M6 pad over the union of its enclosures, as ``pdngen``
draws for its own stacks. The top's M5 blockage over the tiles is made
before ``pdngen``, so the core's M5 straps stop at the tiles. In run 013
they ran over the tiles' own M5 wiring and fed nothing. The table counts
the tracks on which a minimum-width wire would come within 0.072 um of a
supply shape (of 1,721 M6 and 965 M7 tracks over the core height).

.. list-table::
   :header-rows: 1

   * - Tracks blocked
     - Run 013
     - This grid
   * - M6 over tile 3
     - 100
     - 97
   * - M7 over tile 3
     - 138
     - 69
   * - M6 in the channel between tiles 0 and 1
     - 101
     - 245
   * - M6 across the SRAM column
     - 134
     - 336

The channels and the SRAM column lose more M6 tracks than before, because
every M8 strap has a stack there. More than 1,380 tracks stay free at both
places. A global route (``flow/groute.tcl``) of run 012's placement, the one
that run 013 routed, ends without overflow with this grid as with the old
one. M6 usage is 38.3% in both, and M5 loses 4% of its capacity to the
denser straps.

Keeping every stack over the tiles would cut the tiles' drop (see Open
items), and run 040 tried it. ``flow/grid_tracks.tcl`` counts 172
of the 1,721 M6 tracks over tile 3 as blocked, against 82 for the
seven-strap grid by the same count, and 68 M7 tracks for both. (The count
behind the table above is not in the repository, and it read 97 for the
seven-strap grid.) The grid of run 039's layout was rebuilt with every stack kept,
and its clock-tree database routed globally with the flow's global-route
stage: no overflow, M6 usage 38.3% (38.2% before), M6 capacity 0.3% lower,
and setup -20.1 ps against -18.6 ps before repair at that stage. The ir
check alone on run 039's routed layout with the rebuilt grid and each SRAM
at 3 mW gives 1.06% on VDD and 1.15% on VSS, against 1.23% and 1.35% with
the seven-strap grid. At the 9.05 mW that sign-off counts per SRAM the
drop stays at the SRAMs, 1.87% on both rails. Run 040's full detailed
route ended with 24 violations, but its first route ECO round, which
routed 1,012 nets again, ended with 8,939, most of them shorts between
signal nets on M6 over tiles 2 to 4, where the buses cross
(``runs/040_top_rebuild.rst``). Run 031's round on the seven-strap grid
ended with 60. The grid went back to seven straps. Run 041, on the
seven-strap grid, then failed its first route ECO round in the same way
(12,240 violations after 11 iterations, with 1,507 nets routed again), so
run 040's failure came from the size of the round, not from the stacks
(``runs/041_top_rebuild_grid_039.rst``).

Since commit e25cdf3 the VSS strap of the mid-height pair has two filled
stacks over each tile strap, one above the other, 0.7 um apart, with 0.1 um
between their M6 pads (each 600 nm tall, as before). The M8 via of each
takes the strap's height less its offset as its M8 enclosure. The ir
check alone on run 039's routed layout with its grid rebuilt this way
(scratch configuration, each SRAM at 3 mW) gives 1.23% on VDD and 1.13%
on VSS, against 1.23% and 1.35% with one stack. Decomposing the 9.42 mV
that VSS had with one stack, by setting one group of layers to near zero
resistance at a time, each run alone: that lowered it by 1.7 mV for M9
and V8, 2.5 mV for M8 and V7, and 1.8 mV for V5, M6, V6 and M7. The tiles' current enters the tile at the middle of
its straps, where the M5 between a stack 10 um away and the load point
has about 38 ohm, so the two-row stacks on other straps add little: two-row
stacks added at the 548 sites over the tiles where run 039's routed wiring
leaves room (a scratch count with 80 nm clearance on M5 to M7) gave 1.32%
on VSS. ``flow/grid_tracks.tcl`` counts
93 of the 1,721 M6 tracks over tile 3 as blocked, 11 more than with one
stack, and 68 M7 tracks as before. VDD keeps one stack, since it stays
under 1.3% at 3 mW. Run 042 is the first route of this grid.

Tiles
~~~~~

The tile's grid is unchanged: rails on M1/M2 and 0.12 um M5 straps every
5.4 um, 11 of each supply. ``signoff/tile_sources.tcl`` reads the top's grid
database, takes the tile with the fewest stack sites and writes them in
tile coordinates as the ``[power]`` sources of ``signoff/lane_tile.toml``.
Every tile sees the same sites, since the M8 straps cross all tiles at the
same heights: 77 for VDD and 88 for VSS with the two mid-height VSS stacks
(77 for each before them, and 176 VDD and 187 VSS with every stack kept).
The tile's ir check from the 88 VSS sites gives 0.38% (0.39% from 77), and
VDD stays at 0.54%. Note that ``pdngen`` drops the VDD stacks
under the topmost M8 strap, where the strap only partly covers the tile's
straps (PDN-0195), so the highest VDD site is 6.5 um below the strap ends.

SRAMs
~~~~~

Each SRAM has 11 M4 bars per supply across its width. The SRAM grid puts
0.312 um M5 straps across them, a VDD/VSS pair every 1.08 um, with
eight-row stacks up to M8. An SRAM gets about 16 stacks per supply, which
we estimate at 0.7 mV for 12.9 mA. The grid's halo closes the gap between
neighbouring SRAMs, because ``pdngen`` cannot repair the sliver of core grid
that 2.16 um halos leave between them.

Each SRAM's south edge lies on a row boundary, where ``pdngen`` leaves the
VSS rail (M1 and M2, 18 nm wide) running across the macro, 9 nm into its
M2 obstruction. Run 022 had one such short for each SRAM. The script cuts
these rails at the macro's west and east edges, as ``pdngen`` ends the
rails of the rows beside it, and gives each remaining piece its own row of
M1 to M2 cuts.

Results
~~~~~~~

The top's figures come from ``signoff run --only ir`` on run 013's routed
database with its supply nets rebuilt by this grid and the feed points of
``signoff/bumps.py``. The tile's come from ``signoff run --only ir`` on
run 010's tile with the 77 sites as sources. Run 013's own figures are from
its whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure (VDD / VSS)
     - Run 013
     - This grid
   * - top, worst drop
     - 7.59% / 7.58%
     - 1.81% / 1.86%
   * - SRAM pins
     - 53.1 / 53.0 mV
     - 12.7 / 13.0 mV
   * - center cells
     - 31.1 / 29.2 mV
     - 9.9 / 9.5 mV
   * - tile pins
     - 23.5 / 19.1 mV
     - 7.7 / 8.1 mV
   * - channel cells
     - 17.0 / 15.2 mV
     - 8.0 / 7.4 mV
   * - west and east cells
     - 16.5 / 12.9 mV
     - 4.4 / 3.1 mV
   * - tile
     - 0.28% / 0.20% (whole straps)
     - 0.54% / 0.39% (stack sites)
   * - sum
     - 7.86% / 7.78%
     - 2.35% / 2.25%

To see where the drop falls, we ran ``analyze_power_grid`` on the same
database and set the resistance of one segment after another to zero,
from the bumps down. The script for this stays outside the repository, and
its totals agree with the check within 0.3 mV. VDD figures in mV:

.. list-table::
   :header-rows: 1

   * - Worst point
     - Bump and M9
     - M8
     - Stacks
     - M5, rails and pins
     - Total
   * - SRAM pins
     - 4.7
     - 3.2
     - 1.6
     - 3.3
     - 12.8
   * - center cells
     - 4.4
     - 1.1
     - 0.3
     - 4.2
     - 10.0
   * - tile pins
     - 2.4
     - 0.2
     - 2.0
     - 3.1
     - 7.7
   * - channel cells
     - 0.7
     - 0.1
     - 1.4
     - 5.8
     - 8.0

The mesh misses its share only at the center column, and the rails miss
theirs in the 3.456 um channels, where run 013 placed BUFx12f clock
buffers next to the tiles' edges.

The script was also run on a floorplan with 6.048 um channels, a die
593.568 um wide. The grid builds without repair, every bump lands on straps
of its supply, the tiles see the same 77 sites per supply, and the M6 and
M7 tracks blocked over a tile stay at 97 and 68.

Open items
~~~~~~~~~~

The grid has been routed since run 022 and passes DRC and LVS in run
039. Its drop does not meet the budget. Run 039's whole sign-off gives
1.87% on VDD and 1.88% on VSS at the SRAMs, where the check counts each
SRAM at 9.05 mW. The ir check alone on the same layout, from scratch
configurations, gives the figures below (``runs/039_top_eco_fifth_round.rst``).

.. list-table::
   :header-rows: 1

   * - Power per SRAM
     - VDD
     - VSS
     - Worst point
   * - 9.05 mW (sign-off)
     - 1.870%
     - 1.876%
     - SRAMs, 13.1 mV
   * - 6.05 mW (the SRAM view's own)
     - 1.293%
     - 1.360%
     - SRAM 3 on VDD, a clock buffer between SRAMs 1 and 2 on VSS
   * - 3 mW (the specification)
     - 1.225%
     - 1.346%
     - the tiles' load points, 8.6 to 9.4 mV on VSS

So even at the specification's 3 mW the grid misses on VSS by 0.3 mV, at
the tiles, which the analysis of run 013's layout above did not show
(7.7 and 8.1 mV at the tile pins, with 1.15% at the top for 3 mW per
SRAM). Over each tile the grid has eight-row stacks only under the
mid-height pair and two-row stacks under six more M8 straps of each
supply. Moving the bump array 21.6 um to
put a column over the SRAMs gave 1.76% and 1.88% at 9.05 mW, because along
a column each supply has a bump only every 76.3 um. With every stack
kept over the tiles the grid gives 1.06% and 1.15% at 3 mW per SRAM on
run 039's layout, but in run 040, with those stacks, the first route
ECO round failed on M6 shorts over tiles 2 to 4 (see Via stacks). Wider SRAM straps with 12-row stacks on top of that give 1.67%
and 1.71% at 9.05 mW, so at the power that sign-off counts the mesh
around the SRAM column holds the rest of the drop, and 1.3% would need
the SRAMs spread apart or a denser bump array.

The grid now has two stacks on the mid-height VSS strap (see Via stacks).
On run 039's layout with that grid rebuilt (scratch configuration, ir
check alone), the drop at the specification's 3 mW per SRAM is 1.23% on
VDD and 1.13% on VSS, both within the top's 1.3%. With the tile's 0.54%
and 0.38% the sums are 1.77% and 1.51%. These figures come from the old
routing with the new grid shapes, so they stand until a route of the new
grid (run 042) is signed off; its DRC is not yet checked.
