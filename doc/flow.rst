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
   * - ``make lane_tile-groute``, ``make rxdsp-groute``, ``make groute``
     - global route of a placed level, with its congestion report and map
   * - ``make LEVEL-cts``, ``-route``, ``-final``, ``-gds``, ``-views``
     - clock tree, global and detailed route, fill and extraction, GDS, and
       the level's LEF and Liberty at SS, TT and FF from the final database
   * - ``make handoff``
     - the top's hand-off views in ``build/handoff``
   * - ``make signoff``
     - both levels from their sources to GDS, ``signoff run`` on each, and
       the project's own checks (``scan-flush``, ``flat-timing``,
       ``check-targets``, ``reset-sim``)
   * - ``make check-floorplan``
     - the floorplan and scan check on each level's newest placed database
   * - ``make ci-place``
     - both levels through global placement and scan stitching, each held
       strictly to its constraints
   * - ``make ci``
     - what CI runs on every landing (below)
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
     - ``report.tcl``, ``image.tcl``
     - ``reports/``, ``place.png``
   * - global route
     - ``groute.tcl``
     - ``groute.odb``, ``reports/groute_congestion.rpt``,
       ``groute_congestion.png``
   * - placed tile views
     - ``abstract.tcl``
     - ``place_views/lane_tile.lef``, ``lane_tile_ss.lib``, ``_tt.lib``,
       ``_ff.lib``
   * - clock tree and repair
     - ``cts.tcl``, ``repair.tcl``
     - ``cts.odb``
   * - global route and repair
     - ``route_global.tcl``, ``repair.tcl``
     - ``grt.odb``
   * - detailed route
     - ``route_detail.tcl``
     - ``drt.odb``, ``reports/drt_drc.rpt``
   * - extraction of the detailed route
     - ``extract.tcl``
     - ``drt.spef``
   * - route ECO
     - ``route_eco.tcl``, ``repair.tcl`` (the top runs ``rxdsp.route_eco.tcl``,
       which sources them)
     - ``route.odb``, ``reports/eco_drc.rpt``, ``reports/eco_drt.log``
   * - second route ECO round (top only): extraction of ``route.odb``, then
       the route ECO stage again in ``eco2/``
     - ``extract.tcl``; ``rxdsp.route_eco2.tcl``, which sources
       ``route_eco.tcl`` and ``repair.tcl``
     - ``eco2/drt.odb`` (a copy of ``route.odb``), ``eco2/drt.spef``,
       ``eco2/route.odb``, ``eco2/reports/eco_drc.rpt``
   * - third route ECO round (top only): extraction of ``eco2/route.odb``,
       then the route ECO stage again in ``eco3/``
     - ``extract.tcl``; ``rxdsp.route_eco3.tcl``, which reads the guide
       check from ``rxdsp.route_eco2.tcl`` and sources ``route_eco.tcl``
       and ``repair.tcl``
     - ``eco3/drt.odb`` (a copy of ``eco2/route.odb``), ``eco3/drt.spef``,
       ``eco3/route.odb``, ``eco3/reports/eco_drc.rpt``,
       ``eco3/reports/eco3_slew_N.rpt``
   * - fourth route ECO round (top only): extraction of ``eco3/route.odb``,
       then the route ECO stage again in ``eco4/``
     - ``extract.tcl``; ``rxdsp.route_eco4.tcl``, which reads the third
       round's script
     - ``eco4/drt.odb``, ``eco4/drt.spef``, ``eco4/route.odb``,
       ``eco4/reports/eco_drc.rpt``
   * - fifth route ECO round (top only): extraction of ``eco4/route.odb``,
       then the route ECO stage again in ``eco5/``
     - ``extract.tcl``; ``rxdsp.route_eco5.tcl``, which reads the fourth
       round's script
     - ``eco5/drt.odb``, ``eco5/drt.spef``, ``eco5/route.odb``,
       ``eco5/reports/eco_drc.rpt``, ``eco5/reports/eco5_slew.rpt``
   * - sixth route ECO round (top only): extraction of ``eco5/route.odb``,
       then the route ECO stage again in ``eco6/``
     - ``extract.tcl``; ``rxdsp.route_eco6.tcl``, which reads the fifth
       round's script
     - ``eco6/drt.odb``, ``eco6/drt.spef``, ``eco6/route.odb``,
       ``eco6/reports/eco_drc.rpt``, ``eco6/reports/eco6_inputs.rpt``
   * - seventh route ECO round (top only): extraction of ``eco6/route.odb``,
       then the route ECO stage again in ``eco7/``
     - ``extract.tcl``; ``rxdsp.route_eco7.tcl``, which reads the sixth
       round's script
     - ``eco7/drt.odb``, ``eco7/drt.spef``, ``eco7/route.odb``,
       ``eco7/reports/eco_drc.rpt``
   * - fill, netlist, extraction
     - ``finish.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``final_ss.spef``,
       ``_tt.spef``, ``_ff.spef``
   * - GDS
     - ``gds.sh``
     - ``final.gds``
   * - views
     - ``abstract.tcl``
     - ``views/LEVEL.lef``, ``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``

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
so tile chains are threaded into the top's chains, and the order goes one
clock branch at a time (the clock gate of a flop, its region's tap, or a
tile), because hops between branches failed hold at FF by up to 65 ps
(run 019). SDFH has only QN, so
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

Placement is timing driven at SS with the functional SDC. Then
``repair_design`` fixes slew, capacitance and fanout on the placed wires,
``repair_timing -setup`` sizes, swaps flavours and buffers the failing
paths, and detailed placement legalizes. The report stage reads the
database again and writes setup and hold paths, ``check_setup``, electrical
violators, macro and supply checks and a one-line summary.

Global routing is a stage of its own on the placed database. It stops
after ten extra iterations with whatever overflow is left, because a
placement that is routable clears it in a few and one that is not would
otherwise run for an hour. The congestion map shows the level's upper
horizontal layer (M6 at the top, M4 in the tile), since the tiles' views
block M1 to M5 and those layers read full over every tile.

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

Both clocks are timed together. Paths between them, in both directions,
carry the 30 ps of pin skew that the divider outside may leave on top of
the ordinary uncertainty: 57 ps for setup and 40 ps for hold.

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

The tile spans the top's core height, and the top is 5:1. The tile's width
gives 58% with its cell area after scan swap (3,719 um2 with taps), on
the 0.432 um grid, so that sites (0.054) and M4 and M5 tracks (0.048) of
the tile line up with the top's. The top's widths come from its regions,
channels and planned repeaters as ``plan.rst`` derives them (Regions and
channels), and together they give 52% over all top cells at the floorplan.
The figures below are for B = 7.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - tile outline
     - 61.776 x 110.16 um, core inset 1.08 um, 400 rows
   * - top outline
     - 582.768 x 114.48 um (5.09:1), margin 2.16 um
   * - channels between tiles
     - 3.888 um beside the pair sums (four), 2.592 um otherwise (two)
   * - west, center, east regions
     - 17.28, 32.4 and 13.824 um
   * - top cells at the floorplan, with taps, ties and 2,983 planned buffers
     - 4,436 um2, 52.8% of the free core (run 030, with 309 port buffers)
   * - SRAM halo
     - 2.16 um on every side (soft blockage)

The floorplan stage of the top does more than place macros and pins.
Every input but the two clocks first gets a BUFx2 of its own
(``buffer_ports``, with the SDC read so that it knows the clocks and leaves
``scan_en``, which is under case analysis and drives a buffer already).
Run 022 had 100 AXI inputs straight into gates, which fails sign-off's
electrical check, and the converter's inputs went straight into their
registers, where a buffer's delay also counts toward their hold at FF.
The scan ports have no net until the chains are stitched after global
placement, so in run 028 six ``scan_in`` ports whose chain starts at a
tile reached the tile's pin with no buffer. Since run 029 the stitch
stage gives every ``scan_in`` port a BUFx2 of its own beside its pin
(``flow/rxdsp.scan.tcl``), as it does for ``scan_out``. A
first global placement without timing then gives every cell a height, the
cells move into their regions (``flow/rxdsp.regions.tcl``), and
``flow/rxdsp.repeaters.tcl`` plans the repeaters of every net that reaches
more than 150 um, in the channels, held FIRM. Only the repeaters keep
their places. The nets at every planned repeater's input and output are
held from repair (dont-touch) until the global-route stage, because the
placement and clock-tree stages estimate every wire with the kit's mean
signal RC, whose resistance per um is 2.7 times M6's, while the span was
derived on M6. In run 028 that estimate put 1,799 buffers on 761 nets at
the placement stage, 166 of them on the broadcast inside pair channel 1,
where they filled the pair sum's band; in run 029, with the nets held,
the placement stage added 547 buffers on 105 nets. The global-route stage
lets go of the nets before its repair, which reads the routed layers, and
the stitch stage lets go of them while it connects the chains, since the
database refuses new pins on a held net (ODB-0373). Held or not, the
first stretch of a chain is only as good as its driver, and at run 029's
global route 600 planned nets from small flops and inverters missed the
slew limit and took 1,007 repair buffers. Since run 030 each chain
starts at a planned BUFx4 beside its driver (``source_repeaters``), so
1,835 repeaters in the channels and 1,148 at the chains' starts make
2,983 planned buffers. Each takes the free site nearest its driver, so the
order in which they are made decides their sites, and the script takes
the nets by name (up to run 039 it took them in the order of their
handles, which follows memory addresses, and no two builds agreed). The global placement stage then places everything else
without bounds and pulls the cells that land outside their region back in,
after letting them settle between their neighbours' pins. Global placement
with fixed registers diverged and OpenROAD's placement groups miscount the
free area of narrow regions (run 017), which is why the bounds are applied
this way.

From west to east the core holds the west region, tiles 0 to 3, the center
region, tiles 4 to 7 and the east region. The tiles sit in R0 from the
core's bottom edge to its top. The four SRAMs stand in one column on the
die's center line, mirrored (MY) so that their pins face east. The
window's cells, with every cell on the SRAMs' pins, are bounded to the
region between the column and tile 4 (``window`` in
``flow/rxdsp.regions.tcl``). Each SRAM's bottom edge is on a multiple of 2.16 um, which is a
row boundary and an M4 track for its pins at once, so the column pitch is
21.6 um. Rows are cut at the macro edges with no halo, because a halo on
the tiles would eat the channels. The SRAMs' halo is a soft placement
blockage, in which the end caps of the cut rows can stand.

Note that the detailed placer rounds a macro to the nearest row when it
checks padding. An SRAM whose edge lies inside a row is then taken to
cover the row above it, and a legal cell there fails the check (DPL-0011).

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins
   * - tile
     - west (M4)
     - ``lane_in`` 10 to 40 um, ``field_west`` from 50.028, ``field_to_west`` from 70.032
   * - tile
     - east (M4)
     - ``soft_out`` 10 to 40 um, ``field_to_east`` from 50.028, ``field_east`` from 70.032, ``field_early`` 86 to 95
   * - tile
     - north (M5)
     - ``metric`` over the west 40%, ``clk`` and ``run_next`` near the middle, ``bcast`` over the east half
   * - tile
     - south (M3)
     - ``scan_en``, ``scan_in``, ``scan_out`` from 20.025 um, 0.432 um apart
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
     - ``scan_en``, ``scan_in``, ``scan_out`` over the center region, 1 um
       clear of tiles 3 and 4

The tile's field pins are placed one by one, bit i of each pair on the
same M4 track on both edges, 0.672 um (14 tracks) apart. So
``field_to_east[i]`` of one tile faces ``field_west[i]`` of the next across
a channel, and ``field_to_west[i]`` faces the west neighbour's
``field_east[i]``, and each bit crosses on a straight M4 wire.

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
spacing. The M5 to M8 stacks have two rows of cuts. A full array under a
1.6 um M8 strap covers 25 M6 tracks, and since every M5 strap gets a stack,
no M6 wire could pass under an M8 strap. That took 30% of the M6 tracks
over the tiles, where M6 is the only horizontal layer. The power grid stage fails if any supply pin has no net, and runs
``check_power_grid`` on both nets.

Clock tree to GDS
-----------------

Placement reads the functional SDC as sign-off does, with ``scan_en`` held
at 0. Repair skips constant nets, so ``place.tcl`` lifts that case
analysis for ``repair_design`` alone, which gives ``scan_en`` its buffer
tree. Setup repair with ``scan_en`` free would chase the paths from that
port to every SE pin, which sign-off never times at speed.

The clock tree stage builds the trees with BUFx4 to BUFx12f, on wires
estimated at M5's resistance (the platform's clock estimate is for a much
thinner layer). At the top, ``flow/rxdsp.clock.tcl`` first builds a spine
of BUFx12f from the ``clk`` pin at the north center: an arm driver for
each half in the center region, a node at the middle of each half and one
in each pair channel, all at 60% of the core height. Each pair node drives
the clock pins of the two tiles beside it and the taps of its channel (and
the outer pair nodes those of the west or east region), and the root
drives the center's taps. Every region has one
BUFx8 tap for its registers and one for its clock gates, and ``aclk`` has
the same pair of taps in each of its two regions (west and center), fed
from its pin. The tree builder then grows a tree below each tap and each
clock gate (``-clk_nets``) and leaves the spine alone. The taps and gates
are held FIRM while it runs, because it clones the driver of a root net
whose sinks lie far apart and builds no tree below the clone (run 017 left
128 register-file flops on one such clone). At the top, the SRAMs' clock pins come off the clock
net for the tree builder, which would otherwise put them on the macro tree
with the tiles and clock them far ahead of the flops beside them. Each
SRAM then gets a leaf buffer of its own, of the kind that drives the leaf
of the nearest register buffered from the same root, fed from the same net
as that leaf. The SRAM's clock pins load 25 fF each in its view, and on a
register's leaf they gave that leaf 98.6 ps of slew at TT (run 022).
The branch balance then takes each branch's mean register arrival at SS
(a register tap's tree, a clock gate's tree, or a tile, whose view adds
its own insertion delay, ``max_clock_tree_path``, 221 ps at SS) and puts
BUFx4 delay buffers at the root of every branch more than 20 ps earlier
than the latest, about half of the gap in each round. A register tap's
branch is delayed at the tap, ahead of the tree below it. Since the
register taps and the gate taps are apart, no delay moves another branch. In run
017 the latest branch arrives at 525 ps and every branch lies within 20 ps
of it after eight rounds. The delay buffers are held through
``optimize_mirroring``: a buffer stacked on the one that it drives has two
mirrorings of equal wire length, and three builds of one placement gave
three clock-tree databases that differed only in four such buffers (run
040).

The SDC is then read again with ``clock_tree_built`` set, so that port
budgets count from the balanced tree's mean arrival. The clock tree and
global route stages load SS and FF together and run ``repair_design``,
setup repair and hold repair (10 ps margin) at both corners. Hold repair
runs a second time with ``scan_en`` at 1, because the paths from each scan
flop to the next one's scan input are short and fail hold first at FF.

At the top, hold repair may also use the library's hold buffers
(HB1xp67 to HB4xp67, ``rxdsp_HOLD_CELLS``), which the flow otherwise keeps
out of every repair with the rest of the xp cells; they are freed for the
hold passes only. Most of the top's hold misses after the tree are the
converter's 259 input registers at FF, which count from the mean clock
arrival and sit about 20 ps after it, with 5% OCV on both sides of about
350 ps of tree: about 87 ps each. A BUFx2 gives about 14 ps at FF and an
HB4xp67 about 41 ps for 1.4 times the area, so hold repair filled the west
region with ten-buffer chains in run 021 (3,488 hold buffers in all) and
needs 1,498 HB4xp67 in run 022, and the west region's cells fall from 78%
to 72% of its free area after global route.

Global routing runs without ``-allow_congestion``, so any overflow that
is left after 30 iterations stops the run, and detailed routing only ever
starts from a clean global route. Detailed routing uses M2 to M5 in the
tile and M2 to M7 at the top, and stops after 16 iterations, since the
top's violations stop falling by the 15th.

The extraction stage then extracts the routed database with OpenRCX in a
session of its own, and the route ECO stage reads that SPEF at SS and FF.
OpenRCX rewrites the routed wires in memory when it builds its segments,
and a detailed route later in the same session read them as about 800,000
shorts in its first pass and then crashed (run 027). The ECO stage
repairs when setup or hold fails at either corner (hold in both scan modes), when a pin breaks its slew or
capacitance limit, or when the router's report lists a violation. A route
with nothing to repair passes through unchanged, byte for byte, so that
the tile's later stages keep their stamps. Otherwise it runs
``repair_design``, setup repair and hold repair with a 5 ps margin inside
an incremental global route, on the extracted wires and placement
estimates for the nets that repair changes. Setup repair keeps the
buffers that are there (``-skip_buffer_removal``): its first move in run
042, a buffer removal, joined two nets whose guides then missed the moved
pin, and the incremental global route stopped with GRT-0703.

Where the level has hardened blocks (the top), the stage first balances
the clock branches again on the extracted wires (``clock_balance.tcl``).
The tree stage balances them on placement estimates, and the detailed
route can make the spine's long wires slower: in runs 041 and 042 the west
region's registers came 35 to 60 ps later than in run 039, and 256 input
ports, budgeted against the mean arrival, missed hold at FF by up to 36 ps.
Each branch that stands more than 20 ps after the median branch at SS,
measured as the tree stage measures it (its procedures are read from
``cts.tcl``), loses delay buffers from the chain ahead of its root, about
15 ps each, nearest the root first and never the chain's first buffer,
whose input is the spine's wire. A buffer goes by a database edit inside
the incremental global route: its loads move to its input net, which is
routed again with the other changed nets. The tiles' clock pins keep their
buffers, since taking them out too left hold at SS at -74.2 ps on run 041's
route. The port budgets are read again against the balanced tree. On run
042's route this took 20 buffers out and moved hold at FF from -32.0 ps
(-5,421.9 ps TNS) to -12.7 ps (-90.3 ps), hold at SS from -9.1 to
-10.0 ps, and setup at SS from -94.0 to -57.5 ps, before repair
(``runs/042_top_vss_stack_pair.rst``). The cells that repair left
alone are locked while the new and resized ones are legalized, and a
buffer that finds no site within the level's displacement may go to any
free site. Every signal net whose pins changed or moved and every net in
the router's report then loses its wire, and the incremental global route
gives those nets new guides. In the top's first round (``ECO_REROUTE =
all``) every other signal net loses its wire too and keeps its guide, so
the detailed router routes the whole design again as the detailed-route
stage does. With only the changed nets routed again between fixed wires,
the first rounds of runs 040 to 042 stalled at 9,000 to 12,000 violations,
most of them M6 shorts over the center tiles, for a reason that was not
found (``runs/042_top_vss_stack_pair.rst``). The later
rounds change few nets and route only those again. Should the router stop
with DRT-1231 on an untouched pin, that pin's net loses its wire too and
the route runs again.
At the top, ``rxdsp.route_eco.tcl`` wraps two commands that the shared
script calls, before it sources it. Its incremental global route ignores
capacity (``-infinite_cap``). With capacity counted, run 030's
incremental route found congestion that the full global route had not had
(``GRT-0273``), and the stage's detailed route came back with 15 nets
routed round the tiles' ends at up to 2.8 times their capacitance (see
``runs/031_top_eco_guides.rst``). The macros' blockages still hold with
capacity ignored, and the detailed router settles the tracks that the new
guides share. Before the detailed route it adds a V2 keep-out 23 nm wide
beside both vertical edges of every tile. That keep-out did not serve
(run 031): the router still left V2 cuts on the M3 track 27 nm west of
the tiles' west edges, now across it, and flagged legal cuts 45 nm east of
the east edges for their spacing to it. An M3 keep-out over that track
and repair to margins (run 032) stopped the stage's detailed router at
its start with ``DRT-0218`` (a guide not connected to its net's pins).

The top then runs the stage a second time (``eco2``), in a folder of its
own, on the first round's route, an extraction of it made in a session of
its own, and the first round's router report. The finish stage reads the
last round's route. In this round every routed net has its extracted
parasitics, so repair works on the wires that sign-off reads, and only
the nets that it changes are estimated. ``rxdsp.route_eco2.tcl`` wraps
the commands that the shared script calls:

- The incremental global route ignores capacity, as in the first round.
  Before each detailed route, every net that the router will route has
  its guides checked for connection (on one layer where they meet, across
  adjacent layers where they overlap), and a net whose guides fall apart
  gets a copy of each guide one layer up. Run 032's ``_02520_`` is such a
  net; a test net with an M1 and an M2 guide in neighbouring gcells was
  found split and joined by the same procedure.
- The first round's 23 nm V2 keep-outs are removed, and an M3 keep-out
  covers the last M3 track west of each tile's west edge, whose V2 cuts
  cannot keep their M2 enclosure clear of the tile's wide M2. Nets with a
  wire or via on that track lose their wires.
- The clock stays as the tree and the first round built it. Run 034
  removed delay buffers ahead of the tiles' clock pins in this round, and
  the spine nets that lost their wires came back on M2 and M3 and clocked
  three tiles later instead of earlier (``doc/plan.rst``, Clock spine).
- Repair keeps margins for what the stage's timing cannot see: hold to
  10 ps and setup to 5 ps. Slew and capacitance keep their bare limits:
  with 10% margins (run 033) repair buffered 165 nets, most of them long
  buses over the tiles, and the detailed router stalled at 3,408
  violations after 11 passes.
The top runs the stage a third time (``eco3``), in the same way, on the
second round's route, its extraction and the second round's router
report. ``rxdsp.route_eco3.tcl`` keeps the second round's capacity-free
incremental global route and guide check (read from that round's script
unchanged) and changes four things:

- Tile clock pins. Each chain of delay buffers between a tile's ``clk``
  and its spine node that is longer than the shortest loses one buffer
  whose input and output nets both span under 5 um, the one nearest the
  root end but never the first, whose input is a spine net (run 034). A
  chain buffer that drives the next one more than 20 um away (tile 3's,
  across the tile) becomes a BUFx12f. The removed buffer's loads move to
  its input net in the database; the nets that this changes are routed
  again like any other changed net.
- Slew. Before ``repair_design``, the drivers of the nets with a pin over
  the slew limit go one drive step up (INVx1 to INVx3, BUFx4 to BUFx6f,
  BUFx6f to BUFx12f, SDFHx1 to SDFHx2 and the like), for up to three
  passes, each pass reading the pins from ``report_check_types``; a net
  that a tile pin drives gets a BUFx12f halfway along. A held cell that
  this sizes up is released for the legalization and held again after
  it. The parser of that report fails on any line it cannot read and on
  violations counted but not listed (``make eco-slew-bad``). The changed
  nets then get their SPEF wires and placement estimates again, since
  repair stops on the mix otherwise (``EST-0104``).
- Setup is repaired to 12 ps, hold to 10 ps.
- The detailed route may run 32 iterations.

In run 036 the third round left tile 3's clock pin later than before:
its cross-tile buffer, made a BUFx12f, was legalized 24 um away from its
driver. The fourth round (``eco4``, ``rxdsp.route_eco4.tcl``) runs the
third round's script, read unchanged but for its last line, with one
change to the clock step: a chain buffer that drives the next one more
than 20 um away goes back to a BUFx4 placed on its driver, and if the
next one is the last, that one is removed, so that the buffer drives the
tile's pin across the tile directly (run 037).

The fourth round left one pin over the slew limit, the far end of a
broadcast bit's net that runs from the center to two tiles and a planned
repeater on each side; a further drive step on its driver made that pin
worse (run 038). The fifth round (``eco5``, ``rxdsp.route_eco5.tcl``)
runs the fourth round's script, read unchanged but for its last line,
with one change to the slew step: a net over the limit whose loads lie on
both sides of its driver is split. The loads on the side of the pin over
the limit that lie more than 40 um from the driver go behind a new
BUFx6f in the tile channel nearest to halfway from the driver to the
farthest of them. Both nets are made new in the database, so that the
extraction read again after the edits holds no wire for either, and
repair times them on placement estimates. Nets that are not split keep
the third round's drive steps (run 039).

Run 043's sign-off of the fifth round's route failed on one input path
(-26.1 ps at SS), four slew pins on one net and one M3 short between VDD
and a signal net at a strap's via stack, and its flat timing on the stall
path into tile 7 (-7.4 ps) and on clock skew (106.3 ps). The sixth round
(``eco6``, ``rxdsp.route_eco6.tcl``) runs the fifth round's script, read
unchanged but for its last line, with six changes; the script's header
gives the figures behind each:

- The extraction is read before the SDC. The SDC's port budgets count
  from the register nearest the mean clock arrival, which
  ``at_mean_arrival`` measures on the parasitics that the session holds
  when it reads the SDC. The shared stage reads the SDC first, so the
  earlier rounds took the reference on unextracted wires, 25 ps earlier
  than sign-off's, and read the input path 22 ps better than sign-off.
- An input port with a path under 40 ps of setup slack at SS, which
  reaches its first fanout through hold buffers, has those buffers
  stepped down (HB4xp67 to HB3xp67 and so on to BUFx2) while its worst
  hold slack stays at 15 ps or more. Flat timing reads input paths about
  22 ps worse than sign-off, since its port budgets count the tiles'
  registers in the mean arrival. A first attempt gave the gates behind
  the hold buffers the port's net through a new BUFx2 each, for 27 ports
  at the west edge; its detailed route stalled at 306 violations after 16
  iterations and was stopped.
- Each tile's stall input (``run_next``) with under 60 ps of setup slack
  gets the buffers below a BUFx6f on its path stepped up to BUFx12f. The
  tile's view has one setup figure for any input slew, and flat timing
  read the path into tile 7 32 ps worse than the top.
- A tile clock pin more than 8 ps after the median tile pin loses the
  middle buffer of its chain (tiles 2 and 3), and the clock gate of the
  earliest registers (pair 0's pair sums) gets one BUFx4 ahead of its
  clock pin, to bring the spread of register arrivals across the
  hierarchy under 100 ps.
- Beside each router violation between a signal net and a supply on M3,
  an M3 keep-out covers that supply's via stack column under its M5
  strap for 2 um each way, and the nets with M3 in it are routed again.

The slew step is the third round's, which steps the flop that drove the
four pins up to SDFHx2.

Run 044's sign-off of the sixth round's route failed on three slew pins
and on 31 router violations in pair channel 1 around the sixth round's
M3 keep-out, which pushed the nets that it covered against the other
supply's via stacks beside it, and its flat timing on the stall path into
tile 7 (-24.9 ps at SS). The seventh round (``eco7``,
``rxdsp.route_eco7.tcl``) runs the sixth round's script, read unchanged
but for its last line. It keeps the extraction ahead of the SDC and the
fifth round's steps; the sixth round's own edits, which had acted and
would act again on the same cells, give way to two changes:

- The stall register stands at the center, and its output reached every
  tile through one inverter beside pair 0, 213 um to the west, so that
  the path into tile 7 crossed 213 um of the top twice. The buffer that
  drives the first tile east of the register, and through it the tiles
  and registers beyond, now takes its input from a new inverter of the
  same cell beside the register's first repeater. The tiles west of the
  register keep the chain behind the old inverter.
- The sixth round's M3 keep-out is taken out, and each signal net but
  the clock's with M3 within 0.2 um of the channel's strap column, over
  the span of the violations, is routed again from its guide.

A first attempt of the round also ran the detailed route again over the
13 violations that the first route left, with the wires of every net
within 1 um of one removed (401 nets); it ended with 218 violations and
was not used.

The finish stage reads the seventh round's route.

The log gives the slack, slew and router figures before and after, and the
cells added by master. ``finish.tcl`` fills every row with the
filler of each flavour, renames any net that shares an instance's name
(Verilator, Yosys and the SPEF reader reject such a netlist), writes the
final database, the DEF and the netlist
(without taps and fill), extracts parasitics with the kit's OpenRCX rules
and reports timing at SS. The kit has one set of rules, so the SS, TT and
FF SPEF files are the same. ``gds.sh`` streams the DEF out with KLayout and
merges the cells' layouts and, at the top, the tile's GDS. The SRAM views
have no layout and stay empty.

Views
-----

The tile's views for the top come from its final database, one corner a
session, with the clock pin undriven and without derates, because the top
applies its own OCV and its tree drives the pin. The LEF blocks M1 to M5,
except that its M5 obstruction only covers the 0.54 um strip of the north
pins. The global router takes about half of the M6 capacity above an
instance's topmost obstruction, so the top instead puts a routing blockage
on M5 over the rest of each tile (``rxdsp.pdn.tcl``, run 009). The top is
placed against views written from the placed tile (``place_views/``),
since only their timing differs, and builds its tree against the routed
tile's.

The top's own views for the chip are written the same way. Each of them
also gets an early copy for min analysis (``early_view.tcl``, stage
``early_views``, ``make rxdsp-early-views``): ``write_timing_model`` keeps
only the latest arrival at each output for its clock-to-output arcs, so
the script times the same session again (it runs ``abstract.tcl`` up to
its ``write_timing_model`` line), takes each output's latest and earliest
arrival from its clock for each edge with ``find_timing_paths``, and
writes the view with every clock-to-output delay table moved earlier by
their difference. It fails on an output arc of another kind than
``rising_edge``, on a table whose values it cannot read, on an output
without a path from its clock, and on a view with no such table. The
tile's views have no early copy: the top's flow reads them as they are.
``make handoff`` collects the top's views and early views with the GDS,
the netlists of both levels, the SPEF of both levels at SS and FF and the
two SDC files.

Continuous integration
----------------------

``make ci`` is what ``.ci/run`` calls on every landing. Its steps run in
order, each one runs even when an earlier one failed, and any failure fails
the target. On a clean build it takes about 16 minutes, five of them in
the mutants.

.. list-table::
   :header-rows: 1

   * - Step
     - What it runs
   * - ``ci-signoff``
     - ``signoff run signoff/rxdsp.toml --only lock,design,bench,mutants,coverage -j 8``
   * - ``ci-place``
     - both levels through scan stitching (the top on the tile's placed
       views), then the report in strict mode on each level's
       ``stitch.odb``, which fails on an unconstrained endpoint, a
       constraint that matches nothing, an illegal macro or an unconnected
       supply pin
   * - ``ci-early``
     - ``signoff run --early`` on the tile's ``stitch.odb`` and on the top's
       ``synth.v`` (the tiles and SRAMs are black boxes there)
   * - ``ci-floorplan``
     - ``check_floorplan.tcl`` on each level's ``stitch.odb``, and the
       check's bad cases in ``tests/cases/floorplan/run_bad.sh``
   * - ``report-bad``
     - the strict report on bad copies of the top's constraints (an
       output group without delays, a port name that matches nothing) and
       of its ``stitch.odb`` (an SRAM's ground pin off its net), in
       ``tests/cases/report_bad/run_bad.sh``
   * - ``ci-model``
     - ``python3 -m pytest -q model``

Note that ``signoff run`` exits 0 for SIGNOFF PARTIAL and OPEN and 1 for
FAIL, so a partial run passes CI.

Not done yet
------------

Shift mode is constrained and signed off, but the flow itself reports only
the functional mode. The PDN's IR drop is measured by sign-off only.

The route ECO stage crashed on the top in runs 020 to 026, because it
extracted the routed database in its own session before its detailed
route (run 027). It now reads the SPEF of the extraction stage, and run
028 is the first top whose route it repaired to the end. On run 030 it
met hold but routed 15 nets at 1.5 to 2.8 times the capacitance that they
had after the detailed route, and setup fell from -45.7 to -954.3 ps.
With its incremental global route ignoring capacity (run 031) setup after
the stage is -7.2 ps, but the stage repairs the nets that it changes on
placement estimates and routes them afterwards, so sign-off still finds
small setup, hold and slew misses (``runs/031_top_eco_guides.rst``). The
second round repairs on the extraction of the first round's route, in a
session of its own, since a detailed route after an extraction in the
same session fails (run 027). In run 035 it brought sign-off to one
output path 0.2 ps short and 25 slew violations, but its detailed route
left 72 violations, 67 of them in pair channel 2
(``runs/033_top_eco_second_round.rst``). The third round's detailed
route, allowed 32 iterations, cleared that channel, and after the fourth
round (run 037) sign-off finds one pin over the slew limit and the IR
drop open (``runs/036_top_eco_third_round.rst``). After the fifth round
(run 039) only the IR drop is open (``runs/039_top_eco_fifth_round.rst``).
