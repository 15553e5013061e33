Verification plan
=================

The core is checked at its ports by one self-checking testbench,
``tb/rxdsp_tb.sv``, against expected outputs from the bit-exact Python model
in ``model/``. The model works on word indices only, so any pattern of input
gaps and ``soft_ready`` backpressure must give the same output words. The
testbench is written from ``plan.rst`` and ``interface.rst`` alone, and
never looks inside the design.

Cases
-----

``model/gen_cases.py`` writes every case into ``tests/cases/NAME/`` and
states in each file that it is generated. The testbench reads them with
``$readmemh``. Each case has these files:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``stokes.hex``
     - Input words, 64 hex digits each, in transfer order. The last 31
       words only push the pipeline and have no expected output.
   * - ``soft.hex``
     - Expected output words, 64 hex digits each, in order.
   * - ``events.hex``
     - Control events, 24 hex digits each (kind 8 bits, word index 24
       bits, address 32 bits, data 32 bits), ending with a kind of 0.
   * - ``points.hex``
     - Only where the case has known transmitted 16QAM points: for each
       output word, the transmitted y levels of the eight lanes (8 bits
       each for y_i and y_q, lane 0 first, 32 hex digits), and 00 where
       the point is not judged.
   * - ``size.hex``
     - Number of input words, number of expected output words and
       number of events (without the closing line), one per line, in hex.

In ``points.hex`` lane i is in bits 16i+15:16i, with y_i in the low byte.
A case without expected words (``ignore_ready``) has a ``soft.hex`` of
comment lines only. A core reset whose segment is too short to give output
repeats the same ``soft.hex`` index as the next one.

An event's word index is the position in ``stokes.hex``, counted from the
first word of the file across every reset. Event kinds, each taking effect
before input word ``index`` is transferred:

.. list-table::
   :header-rows: 1

   * - Kind
     - Action of the testbench
   * - 1
     - Stop the input, wait until every transferred word has entered the
       pipeline (at least 16 idle ``clk`` cycles with ``soft_ready`` high),
       then write ``data`` to register ``address`` over AXI.
   * - 2
     - Stop the input as for kind 1, then assert ``aresetn`` for its
       minimum length.
   * - 3
     - Assert ``rst_n`` for its minimum length, in mid-traffic. The word
       index restarts at 0 in the model. ``data`` is the index in
       ``soft.hex`` of the first expected word after the reset. Output
       words of the earlier segment that arrive before the reset are
       compared with the start of that segment's expected words.

The model applies kind 1 and 2 with the rules of ``plan.rst``: with P words
transferred, a commit takes effect from word P - 8 and a window clear from
word P - 20.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``+test=workload``
     - A full-rate window (input always valid, ``soft_ready`` always high)
       that prints ``FIGURE symbols_per_cycle``, then random input gaps
       and backpressure, bit for bit against the model, with eight
       symbols on every cycle that is not stalled.
   * - ``+test=stall_w4``, ``+test=stall_w16``
     - Stalls at every window phase for W = 4 and W = 16.
   * - ``+test=window``
     - W written while the pick sits in the middle of the quarter turn
       (b = 3 at B = 7), and W writes of 3, 4, 16 and 17, with the clamped
       read-back.
   * - ``+test=axi_reset``
     - AXI reset in mid-traffic with W not at its default.
   * - ``+test=ignore_ready``
     - A converter that ignores ``stokes_ready``: the lost flag and count.
   * - ``+test=drift``
     - A fast phase drift across the quarter-turn boundary, with the
       recovered 16QAM points checked against the transmitted ones.
   * - ``+test=taps``
     - Tap commits during stalls, a tap write against a commit, and AXI
       reads and writes of one register in the same cycle.
   * - ``+test=saturate``
     - Extreme Stokes values at every rail.
   * - ``+test=resets``
     - Each reset alone in mid-traffic, both together, at the minimum
       length, from a random start state, in each ``clk`` cycle of a
       transfer between ``clk`` and ``aclk``, and an access in the first
       cycle after each reset ends.

The stall cases also carry restarts placed over phase steps and stretches
of exact window-sum ties between neighbouring test phases, where a change
of one count in one lane's metric moves the pick. Without them, no case
showed a lost restart or a one-bit error in a metric.

Results
-------

On the RTL of commit fbca7e2, ``signoff run signoff/rxdsp.toml --only
lock,design,bench,mutants,coverage`` passes every run of the bench, catches
30 of 30 mutants and 20 of 20 in control logic, and covers 99.7% of the
lines and 99.5% of the branches. The two lines not reached are the carry
of the upper half of a 32-bit count, which no short run can reach. The
tile's whole sign-off run (run 010) also passes the bench on the tile's
synthesized and final netlists, and the top's whole sign-off run (run 039)
passes it on the top's synthesized and final netlists, with the tiles as
RTL.

Reset simulation
----------------

``make reset-sim`` runs ``tests/reset/reset_tb.sv`` in Icarus on the RTL
with every register starting at X. It applies each reset alone and both
together at their minimum length, and fails if a control output
(``stokes_ready``, ``soft_valid``, ``scan_out``, and the AXI ready, valid
and response outputs) is X or Z in any of the 50 checks after a reset ends.
``tests/reset/run_bad.sh`` removes the reset of ``soft_valid`` in a copy of
the RTL and must see the run fail.

Scan shift simulation
---------------------

``make scan-flush`` shifts a pattern through every scan chain of the final
netlists, first the tile and then the top with the tile's netlist and the
testbench's SRAM model. ``scan_en`` is held high, both resets are
deasserted, and ``clk`` and ``aclk`` share one 10 ns clock. Every chain gets
its own LFSR sequence (x^31 + x^28 + 1) of twice the longest chain plus 100
cycles, and passes when its ``scan_out`` repeats it delayed by exactly the
flop count in ``scan_chains.tsv``, never X or Z from then on. Every SDFH
drives the next scan input from QN, so a chain of odd length returns the
complement. Combinational cells use the kit's models, and the scan flop and
clock gate have zero-delay models written from the Liberty. The tile runs in
Icarus (under a minute). The top runs in Verilator (about 2.5 minutes), which
has two states, so an undriven net there breaks the pattern instead of
showing X. ``tests/cases/scan_bad/run_bad.sh`` cuts chain 0, crosses
``scan_out[0]`` and ``scan_out[2]`` and inserts an inverter in chain 1 of
copies of the tile netlist, and each must fail on exactly those chains.
Both levels pass on the run-013 final netlists, the top with all 16 chains.

Targets outside the sign-off command
------------------------------------

``make check-targets`` measures the targets that ``signoff`` does not, on the
final database, netlist and sign-off report of each level, and writes
``build/targets/summary.txt``. A missing input, a crash or a time-out fails.
``make check-targets-bad`` runs every check on a bad copy of its input from
``tests/cases/targets_bad/`` and expects each to fail.

.. list-table::
   :header-rows: 1

   * - Target
     - Measurement
   * - Utilization
     - every standard cell of the floorplan, taps and end caps included,
       over the core less macros and halos, 58% and 52% within 1 point
   * - Channels
     - gap between neighbouring tiles with no SRAM between them, at most
       12 um
   * - SLVT
     - ``_SL`` cells over all standard cells except fill, decap, tap and
       end cap, at most 28% at each level
   * - IR drop
     - ``drop/VDD`` and ``drop/VSS`` of both levels' ``ir`` check added per
       rail, under 2%
   * - Phase loop
     - register steps from each metric bit to the phase bits of the same
       tile and back, 11 for every tile
   * - Lane paths
     - top-level registers on every bit of each lane's input, soft output
       and metric path, one count for all lanes (R1)
   * - Clock gates
     - every relay, pair-sum and half-sum register behind a clock gate whose
       enable is a stall replica (R4)
   * - Outline
     - die width over height within 5.0 +- 0.25
   * - Pin sides
     - every port group of both levels on the edge and span of the
       floorplan table
   * - Clock slew
     - measured at every clock-tree pin per corner and mode where an SDC
       limits it, and no SDC does

The netlist checks read both netlists in Yosys with the kit's cells as
black boxes and follow data pins only, so clock, scan and clock-gate pins end
a path. The four phase bits that are tied low at B = 7 (bit 0 of each cosine
and sine) are left out of the loop count and listed.

Flat timing
-----------

The stall and the phase broadcast cross both levels, so ``make flat-timing``
also times the core flat in OpenSTA: both final netlists, the top's SPEF and
the tile's SPEF on each of the eight instances, SS and FF, ``func`` and
``shift``, with propagated clocks. Every path from or to a stall register
(``u_flow.run_next_reg`` and each ``run_reg`` replica) or a broadcast
register (``u_broadcast`` and each tile's ``broadcast`` input register) must
have positive setup and hold slack, and no timing exception may reach them.
A run also fails on a missing or unreadable file, more than 10 loaded
drivers without parasitics, an unclocked register, a skew above 100 ps
(mean of early and late latency per register) or an unexpected warning. In
shift mode the script moves the SDC's ``scan_en`` value from the port to the
scan flops' SE pins, because OpenSTA drops the rising clock arc of a clock
gate whose SE is constant and would leave the gated registers unclocked.
``build/flat_timing/summary.txt`` ends in ``flat_timing: PASS`` or ``FAIL``.
``make flat-timing-bad`` shows that a short clock, an exception on the stall
or broadcast and a missing, broken or sparse SPEF each fail it.
``make flat-timing-tile`` times the tile alone, which passes at both corners
in both modes on its final netlist. The flat run of both levels on the
run-013 layout fails at both corners in both modes: the stall meets setup
(+5.6 ps at SS) but misses hold on scan inputs, the broadcast misses setup
by 328.9 ps at SS, and the skew across the hierarchy is 171.8 ps.

Workload on the final netlists
------------------------------

``make workload-gates`` runs the sustained workload (random input gaps and
``soft_ready`` backpressure) once on the top's final netlist with the tile's
final netlist in all eight places, in Verilator with zero-delay cell models
and a random start state, and prints the bench's own verdict. It is too
slow for CI (about 9 minutes to build and 1.5 minutes to run). On the
run-013 netlists all 1,969 words matched the model and the bench printed
``FIGURE symbols_per_cycle 8.000`` (run 016). On the netlists of
runs 028, 030, 031, 035, 037 and 039 it passes with 8.000 symbols
per cycle over 4,141 cycles (run 039: 767 s to build, 119 s to run,
beside other jobs). ``make workload-power`` reads
the activity of that run (SAIF) into flat OpenSTA at TT and gives the
macro's power with every pin annotated: on the run-013 netlists 97.1 mW,
or 109.1 mW with the 3 mW per SRAM that sign-off adds, against sign-off's
108.9 mW; on run 039's netlists 92.3 mW (all 951,035 pins annotated;
52.9 mW in the tiles, 24.2 mW in the SRAMs), or 104.3 mW with the 3 mW
per SRAM, against sign-off's 104.2 mW (144 s). The figures rest
on the SRAM's typical-only view, so they are estimates. ``make
workload-bad`` shows that a tile netlist with soft output bit 0 inverted
fails the workload, and that a SAIF scope that names nothing fails the
power run.

Hand-off Liberty against flat timing
------------------------------------

``make liberty-check`` compares the top's Liberty views at SS and FF with
flat timing of the same layout on 23 ports of every interface (setup and
hold constraints of inputs, clock-to-output of outputs) and fails on a
difference above 8 ps. On the run-013 views it fails: the views count the
BUFx4 port driver into every input arc (up to 29 ps on the AXI inputs and
57 ps on ``aresetn`` at SS), and their single clock-to-output arc per
output is taken from the late paths, 16 to 30 ps late for early arrival at
SS. The input arcs were fixed in the views stage (ports undriven); the
late clock-to-output stayed, 8.4 to 18.3 ps at SS on run 039's views.
Since run 039 the check reads each view for max paths and its early copy
(``flow/early_view.tcl``, ``doc/flow.rst``) for min paths, and passes: on
run 039's views every output's early clock-to-output lies 2.6 to 6.4 ps
before flat timing's at SS and FF, and every input agrees within 2 ps.
``make liberty-check-bad`` shows that the check passes ports that agree
(two inputs and ``soft_data[0]``), and fails a view and early view with a
setup arc moved and a hold arc removed, the late view read for min paths
(``soft_data[0]``'s early clock-to-output 18.0 ps late at SS), a missing
view and a missing early view (run 039).

The top's second route ECO round checks, before each detailed route, that
the guides of every net to be routed join up, and copies a split net's
guides one layer up (``doc/flow.rst``). ``make eco-guides-bad`` (part of
``make ci``) gives that check a net with an M1 and an M2 guide in
neighbouring gcells, which run 032's router had refused (``DRT-0218``),
and passes only if the check finds two groups and the copies join them.

The third round reads the pins over the slew limit from
``report_check_types`` before stepping up their drivers. ``make
eco-slew-bad`` (part of ``make ci``) gives its parser, with the timing
commands replaced by stubs, a good report, a report with a line that it
does not know and a count of violations with no pin listed; it passes
only if the first gives its two pins and the others fail. A copy of the
parser that skips unknown lines fails the test.
