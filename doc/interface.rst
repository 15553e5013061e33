Prasiolite-RXDSP interface
==========================

The core has three data-path interfaces and one control interface. Stokes
samples enter on the west edge, soft symbols leave on the east edge, and
software reaches the registers over AXI4-Lite at the north-west corner.
Everything on this page can be seen at the ports of ``rxdsp`` or in its
registers, and the testbench is written from it and from the plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.1 GHz (0.909 ns). Every data-path port is sampled and
       driven on its rising edge.
   * - ``aclk``
     - in
     - AXI clock, 550 MHz, divided from ``clk`` by two outside the core. Every
       rising edge of ``aclk`` coincides with a rising edge of ``clk``.
   * - ``rst_n``
     - in
     - Core reset, active low, synchronous to ``clk``. Minimum assertion is
       16 ``clk`` cycles.
   * - ``aresetn``
     - in
     - AXI reset, active low, synchronous to ``aclk``. Minimum assertion is
       8 ``aclk`` cycles.

The two pins may reach the macro up to 30 ps apart. The paths between the
two domains are closed with that skew on top of the ordinary uncertainty,
57 ps for setup and 40 ps for hold.

Stokes input
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``stokes_data[255:0]``
     - in
     - Eight Stokes samples, one per lane. Lane ``i`` uses bits
       ``32i+31:32i``.
   * - ``stokes_valid``
     - in
     - The converter presents a word.
   * - ``stokes_ready``
     - out
     - The core can take a word. Driven from a register.

Each lane packs its four samples from the low byte up:

.. list-table::
   :header-rows: 1

   * - Bits of the lane
     - Field
     - Format
   * - 7:0
     - S0
     - unsigned, 0 to 255
   * - 15:8
     - S1
     - two's complement
   * - 23:16
     - S2
     - two's complement
   * - 31:24
     - S3
     - two's complement

Lane 0 carries the earliest symbol of the word and lane 7 the latest.

A word is transferred at a rising edge of ``clk`` where ``stokes_valid`` and
``stokes_ready`` are both high. A converter that presents a word while
``stokes_ready`` is low must hold ``stokes_valid`` high and ``stokes_data``
unchanged until the transfer. ``stokes_ready`` does not wait for
``stokes_valid``.

The core checks this rule. When ``stokes_valid`` is high and
``stokes_ready`` is low at one edge, and at the next edge ``stokes_valid`` is
low or ``stokes_data`` differs, the presented word is counted as lost. The
``STATUS.lost`` flag is then set and ``LOST_COUNT`` counts up by one. A
converter that ignores ``stokes_ready`` therefore loses words, and
``LOST_COUNT`` counts them by this rule. A word followed at once by a word
with the same data is taken for the word held, so it is not counted. An
input word that arrives with the input buffer full is not accepted,
because ``stokes_ready`` is low whenever the buffer has no room for it.

With r1 the first ``clk`` edge at which ``rst_n`` is sampled low and h1 the
first at which it is sampled high again, words transferred at r1 and
r1 + 1 are discarded with the words in flight. ``stokes_ready`` is low at
every edge from r1 + 2 to h1 + 3 and high again by h1 + 8. A word
presented in that time is neither taken nor counted as lost. With ``stokes_valid`` held high and
``soft_ready`` held high, ``stokes_ready`` then stays high and a word is
transferred in every cycle.

Soft symbol output
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``soft_data[255:0]``
     - out
     - Eight dual-polarization soft symbols. Lane ``i`` uses bits
       ``32i+31:32i``. Driven from registers.
   * - ``soft_valid``
     - out
     - A word is presented. Driven from a register.
   * - ``soft_ready``
     - in
     - The FEC decoder takes the word.

Each lane packs ``x_i``, ``x_q``, ``y_i`` and ``y_q`` from the low byte up,
each an 8-bit two's complement value.

A word is transferred at a rising edge of ``clk`` where ``soft_valid`` and
``soft_ready`` are both high. Once ``soft_valid`` is high, it stays high and
``soft_data`` stays unchanged until the transfer. ``soft_valid`` is low at
every edge from r1 + 2. A word transferred at r1 or r1 + 1 is the next word
of the earlier run. Output word ``k`` is the result for input word ``k``,
counted from the first word transferred after the core reset. Output words
leave in order, and none is dropped or repeated.

The core produces output word ``k`` only once input word ``k + 31`` has been
transferred, since the pipeline moves only when a new word enters it (see
the plan). A source that wants every word out sends 31 more words after
its last one.

AXI4-Lite
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``s_axi_awaddr[7:0]``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - Write address
   * - ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``,
       ``s_axi_wready``
     - in, in, in, out
     - Write data
   * - ``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - Write response
   * - ``s_axi_araddr[7:0]``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - Read address
   * - ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid``,
       ``s_axi_rready``
     - out, out, out, in
     - Read data

All are sampled and driven on the rising edge of ``aclk``. There is no
PROT. Addresses are byte addresses of 32-bit registers, and the two low
address bits are ignored. The response is always OKAY. ``s_axi_wstrb`` is
ignored, so every write writes the whole register. A read of an address
that is not in the map returns zero, and a write there has no effect.

The port accepts one write (address and data, in either order or
together) and one read at a time. ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` are low from the second ``aclk`` edge at which ``aresetn``
is sampled low until it is released, and ``s_axi_bvalid`` and
``s_axi_rvalid`` are low then too. A transaction in progress when
``aresetn`` is asserted is abandoned without a response. A write whose
response has been sent has taken effect. One whose response has not been
sent when ``aresetn`` is asserted may or may not take effect.

When a read and a write of the same register are accepted in the same
``aclk`` cycle, the read returns the value from before the write. When
they are accepted in different cycles, each sees the effect of every write
whose ``s_axi_bvalid`` was high at or before the edge that accepted the
read.

Registers
---------

Every register lives in the ``aclk`` domain and is cleared by ``aresetn``.
Values from the core are ``aclk``-domain copies, refreshed on every
``aclk`` edge, and they lag the core by at most 8 ``clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x5244_5800 + B
     - Identifies the core. The low byte gives B, the number of test
       phases.
   * - 0x04
     - ``CTRL``
     - WO
     - 0
     - Bit 0 ``commit``: writing 1 loads the shadow taps into the active
       set. Bit 1 ``restart``: writing 1 clears the window. Reads as zero.
   * - 0x08
     - ``WINDOW``
     - RW
     - 8
     - Bits 4:0 hold W, the window length in words. The written value is
       taken as a 32-bit unsigned number: below 4 stores 4, above 16
       stores 16. Bits 31:5 read as zero.
   * - 0x0C
     - ``STATUS``
     - RO
     - 0
     - Bit 0 ``lost``: a Stokes word was lost (sticky until core reset).
       Bit 1 ``locked``: the window holds W words. The phase fields take
       that window's pick two run cycles later, or never if a clear comes
       first. Each field is a separate copy within the lag. Bits
       12:8 ``phase_x`` and bits 20:16 ``phase_y``: the unwrapped phase
       indices u, 0 to 4B-1. Above B = 8 each field is one bit wider
       (bits 13:8 and 21:16).
   * - 0x10
     - ``IN_COUNT``
     - RO
     - 0
     - Words transferred on the Stokes port since the core reset, modulo
       2^32.
   * - 0x14
     - ``OUT_COUNT``
     - RO
     - 0
     - Words transferred on the soft port since the core reset, modulo
       2^32.
   * - 0x18
     - ``LOST_COUNT``
     - RO
     - 0
     - Lost Stokes words since the core reset, saturating at 0xFFFF.
   * - 0x20 + 4t
     - ``TAP[t]``
     - RW
     - see below
     - Shadow tap t, t = 0 to 11. Bits 5:0 real part, bits 11:6
       imaginary part, both two's complement, 16 standing for 1.0. Bits
       31:12 read as zero.

Tap t belongs to path ``t / 3`` (0 is x from x, 1 is x from y, 2 is y from
x, 3 is y from y) and to position ``t % 3`` (0 is the previous symbol, 1 the
symbol itself, 2 the next symbol). The reset value is the identity:
``TAP[1]`` and ``TAP[10]`` are 16, all others are 0.

The count and status copies follow the core reset, not the AXI reset.
After ``aresetn`` alone they show the core's state again within 8 ``clk``
cycles.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI read and write of one register in the same ``aclk`` cycle
     - The read returns the old value.
   * - Tap write in the same cycle as a commit
     - The write channel takes one register at a time, so one of them
       lands first. A commit copies the shadow set as it stands after
       every write whose response has been sent.
   * - Commit while the core is stalled
     - The active set is loaded at the first ``clk`` edge after the
       commit's ``aclk`` edge, stall or not. It reaches every tile at the
       next run cycle, so all lanes change taps on the same word.
   * - Commit near a core reset
     - A commit is applied when ``rst_n`` stays high from 8 ``clk`` cycles
       before its write is accepted until 16 ``clk`` cycles after. Any
       other commit may or may not be applied (the order is free), because
       its pulse can reach the core after the reset has ended. The
       active set takes the identity at a core reset, so software commits
       again after one.
   * - ``aresetn`` with a commit already answered (``s_axi_bvalid`` seen)
     - The commit has already been applied, because it is applied at the
       ``clk`` edge that follows its write, before any ``aclk`` edge.
   * - ``WINDOW`` write that changes W, or ``restart``, while words are in
       flight
     - The window clears at the next ``clk`` edge, and the phases hold
       until it has filled again (see the plan). A write that leaves W as
       it was (after the clamp) clears nothing.
   * - ``WINDOW`` write in the same cycle as ``restart``
     - Only one write lands per cycle, so they are taken in order. Each
       clears the window.
   * - ``aresetn`` alone, with W not at its default
     - W returns to 8, so the window clears as after a write of 8. The
       active taps and the phase state are not touched.
   * - ``rst_n`` alone, in mid-traffic
     - Every word in flight is discarded, ``soft_valid`` falls at once,
       and the counts and the lost flag clear. Registers in the ``aclk``
       domain (W, shadow taps) keep their values, and the window restarts
       with the current W.
   * - Stokes word presented with the input buffer full
     - ``stokes_ready`` is low, so it is not taken. It is taken later if the
       converter holds it, and counted as lost if not.
   * - ``soft_ready`` low with the output buffer full
     - The core stalls. Nothing is lost, and the Stokes port stops taking
       words once the input buffer is full.
