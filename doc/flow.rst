Implementation flow
===================

The macro is built in two levels with our own Yosys and OpenROAD scripts.
``lane_tile`` is synthesized, placed and abstracted once, and ``rxdsp``
places eight copies of it beside its own logic and the four SRAMs. Each
stage is one Tcl script in ``flow/`` that reads the previous stage's
database and writes its own under ``build/LEVEL/``.

Running it
----------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make lane_tile-synth``, ``-floorplan``, ``-pdn``, ``-gplace``, ``-place``
     - the tile up to that stage
   * - ``make lane_tile-abstract``
     - the tile's LEF and its Liberty models at SS, TT and FF
   * - ``make rxdsp-synth`` ... ``make rxdsp-place``
     - the top, which needs the tile's views
   * - ``make place``
     - both levels in order: tile, its views, top
   * - ``make ci-place``
     - the tile through global placement and scan stitching, held strictly
       to its constraints
   * - ``make clean``
     - removes ``build/lane_tile`` and ``build/rxdsp``

``THREADS`` (default 8) sets the thread count of every OpenROAD run. A
stage runs again only when the SHA-256 of its input files (scripts,
constraints, RTL, the previous database) or of the level settings that it
reads has changed, so an edit to ``flow/place.tcl`` reruns placement and
leaves synthesis alone. ``FORCE="place gplace"`` reruns the named stages
anyway. Every stage writes ``build/LEVEL/STAGE.log``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Output
   * - synthesis
     - ``synth.tcl``
     - ``synth.v``, ``synth_stat.txt``
   * - floorplan
     - ``floorplan.tcl``, ``LEVEL.floorplan.tcl``, ``scan.tcl``
     - ``floorplan.odb``
   * - power grid
     - ``pdn.tcl``, ``LEVEL.pdn.tcl``
     - ``pdn.odb``
   * - global placement
     - ``gplace.tcl``
     - ``gplace.odb``
   * - scan stitching
     - ``stitch.tcl``, ``scan.tcl``
     - ``stitch.odb``, ``scan_chains.tsv``
   * - repair and detailed placement
     - ``place.tcl``
     - ``place.odb``
   * - reports
     - ``report.tcl``, ``image.tcl``, ``congestion.tcl``
     - ``reports/``, ``place.png``
   * - tile views
     - ``abstract.tcl``
     - ``lane_tile.lef``, ``lane_tile_ss.lib``, ``_tt.lib``, ``_ff.lib``

Synthesis runs at the slow corner with LVT as the base flavour and SLVT
allowed. The adder map is left out and the coarse ``synth`` runs with
``-noabc``, so ABC builds the arithmetic from gates for delay. DFFHQx4 is
kept out, because it has no scan twin. Clock gates (ICGx1, RVT) go in on
single-bit flops after the register arrays have been mapped, one for every
enable of eight bits or more, with SE tied low until scan. The stall
registers of the regions are all named ``run`` and hold equal values, so
they are marked to be kept. Without that, synthesis merges them into one
flop that drives every enable of the top.

The floorplan stage links the netlist and swaps every DFFHQN for the SDFH
of the same drive before it sizes anything, so that the utilization check
counts scan flops. It fails when the utilization is more than 3 points
from the target.

Scan stitching runs in a session of its own between global and detailed
placement, because the timer does not follow the tie cells and buffers
that the stitch removes. Flops of each clock domain are ordered along a
serpentine of 10 um strips and cut into chains of equal length. At the
top, each of a tile's chains counts as one element with its own length,
so tile chains are threaded into the top's chains. SDFH has only QN, so
each chain inverts at every stage. ``scan_chains.tsv`` lists the chains.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Ports
   * - ``lane_tile``
     - 4, all ``clk``
     - ``scan_in[3:0]``, ``scan_out[3:0]``
   * - ``rxdsp``
     - 15 on ``clk`` (top flops and the 32 tile chains), 1 on ``aclk``
     - chain k on ``scan_in[k]`` and ``scan_out[k]``, the ``aclk`` chain
       on index 15

Placement is timing driven at SS with the functional SDC, then
``repair_design`` fixes slew, capacitance and fanout on the placed wires,
and detailed placement legalizes. Setup repair is not part of this stage
yet, because detailed placement then failed its check at the SRAM column. The report stage reads the database
again and writes setup and hold paths, ``check_setup``, electrical
violators, macro and supply checks and a one-line summary. Global routing
is run once on the placed database for its overflow and usage.

Constraints
-----------

There is one SDC per level and mode (``flow/LEVEL_func.sdc`` and
``flow/LEVEL_shift.sdc``), in ps and fF. Port delays count from the mean
clock arrival at the registers (``at_mean_arrival`` from
``/opt/signoff/sdc.tcl``), which is the ideal clock until the tree is
built. Every port is driven by BUFx4_ASAP7_75t_L and loaded with 5 fF.
Cells and nets get 5% early and late derates, and the SRAMs, which have a
typical view only, get 10%. The flow reads the SDC with every object query
held to match something, so a constraint on a missing port stops the run.

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
   * - ``clk``
     - 909 ps
     - 10 ns
   * - ``aclk`` (top only)
     - 1,818 ps, rising edges on every other ``clk`` edge
     - 10 ns

Both clocks are timed together. Paths between them carry 40 ps of
uncertainty for setup and hold in both directions, for the 30 ps of pin
skew that the divider outside may leave.

Tile port budgets
~~~~~~~~~~~~~~~~~

Every tile port meets a register inside the tile, so the tile's own part
of a port path is one buffer and the register's setup or clock to output.
The top's part is the rest: a register at the center or in a channel, and
up to about 280 um of wire from the center to tile 0 or tile 7 for the
broadcast and the stall. We give the top 600 ps of the 909 ps period on
every tile port, inputs and outputs alike. The tile then has
909 - 600 - 27 = 282 ps. As an example, the worst tile output
(``field_to_west``, a register driving two ports) arrives at 220 ps, and a
lane input needs 30 ps of setup at the pin in the SS model.

Floorplan
---------

The tile spans the top's core height, and the top is 5:1. With the tile's
cell area A_t at 58% and the top's own cell area A_top at 52% over its
free core (core less tiles and SRAM keep-outs), the height H follows
from::

    5 (H + 4.32) - 4.32 = 8 W_t + W_n
    W_t = A_t / (0.58 (H - 2.16)) + 2.16
    W_n = (A_top / 0.52 + 879) / H

where 4.32 um is the top's margin on both sides, 2.16 um the tile's row
inset, and 879 um2 the halo ring of the four SRAMs. Sizes are rounded to
0.432 um, so that sites (0.054) and M4 and M5 tracks (0.048) of the tile
line up with the top's. The figures below are for B = 7.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - tile cells after scan swap, with taps (A_t)
     - 3,719 um2
   * - top cells after scan swap, with taps (A_top)
     - about 4,006 um2
   * - tile outline
     - 61.776 x 110.16 um, core inset 1.08 um, 400 rows
   * - top outline
     - 576.288 x 114.48 um (5.03:1), margin 2.16 um
   * - channels between tiles
     - 3.456 um, six of them
   * - west, center, east regions
     - 17.280, 23.328 and 16.416 um
   * - SRAM halo
     - 2.16 um on every side (soft blockage)

From west to east the core holds the west region, tiles 0 to 3, the center
region, tiles 4 to 7 and the east region. The tiles sit in R0 from the
core's bottom edge to its top. The four SRAMs stand in one column on the
die's center line in R0, so their pins on the west edge face the window
logic between them and tile 3. Rows are cut at the macro edges with no
halo, because a halo on the tiles would eat the channels. The SRAMs' halo
is a soft placement blockage, in which the end caps of the cut rows can
stand.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins
   * - tile
     - west (M4)
     - ``lane_in`` 10 to 40 um, ``field_west`` 50 to 62, ``field_to_west`` 70 to 82
   * - tile
     - east (M4)
     - ``soft_out`` 10 to 40 um, ``field_to_east`` 50 to 62, ``field_east`` 70 to 82, ``field_early`` 86 to 95
   * - tile
     - north (M5)
     - ``metric`` over the west 40%, ``clk`` and ``run_next`` near the middle, ``bcast`` over the east half
   * - tile
     - south (M5)
     - ``scan_en``, ``scan_in``, ``scan_out``
   * - top
     - west (M6)
     - ``stokes_data``, ``stokes_valid``, ``stokes_ready``, lane 0 at the south
   * - top
     - east (M6)
     - ``soft_data``, ``soft_valid``, ``soft_ready``
   * - top
     - north (M7)
     - ``aclk``, ``aresetn``, ``s_axi_*`` over the first 70 um, ``clk`` and ``rst_n`` at the center
   * - top
     - south (M7)
     - ``scan_en``, ``scan_in``, ``scan_out`` at the center

The tile's field pins on its two sides sit at the same heights, so
``field_to_east`` of one tile faces ``field_west`` of the next across a
channel.

Power grid
----------

The tile has M1 and M2 rails and M5 straps (0.12 um, 5.4 um pitch) as its
power pins, and nothing above M5. The top has the same rails and M5 straps
where it has cells, and a mesh of 1.6 um straps on M8 (10.8 um pitch) and
M9 (21.6 um pitch). The mesh reaches the tiles' M5 straps through M5 to M8
via stacks, so M6 and M7 stay free for the buses over the tiles. The SRAMs
get M5 straps at 1.08 um across their M4 supply bars, tied to M8 the same
way. The connections above M5 take wider cut pitches (0.078 um up to M8,
0.114 um from M8 to M9) than pdngen's defaults, which break the deck's via
spacing. The power grid stage fails if any supply pin has no net, and runs
``check_power_grid`` on both nets.

Tile views
----------

The LEF comes from the placed tile with its occupied layers (M1 to M5)
blocked. The Liberty models are written one corner a session, with the
clock pin undriven and without derates, because the top applies its own
OCV and its tree drives the pin. They rest on an ideal clock inside the
tile, so the top's timing across tile ports is an estimate until the
tile's tree is built.

Not done yet
------------

Clock tree synthesis, timing repair, routing, fill and the hand-off views
are not part of this flow yet. Shift mode is constrained but not reported
by the flow, because OpenSTA passes no edge through a clock gate whose SE
is held at 1. The PDN via spacing above M5 has not been through DRC.
