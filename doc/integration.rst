Integration notes
=================

Prasiolite-RXDSP is one hard macro that the chip carries four times, once
per wavelength. Each copy sits between the transmit DSP to its north and
the next wavelength's receive core to its south, with the converter
interface abutting its west edge and the FEC decoder on its east edge.
Ports and registers are specified in ``interface.rst``. This page lists what
the chip top must provide and what it can rely on.

Clocks
------

``clk`` runs at 1.1 GHz and ``aclk`` at 550 MHz, divided from ``clk`` outside
the macro so that every rising edge of ``aclk`` coincides with a rising edge
of ``clk``. The macro times the paths between the two domains as one
synchronous system, with 57 ps of setup and 40 ps of hold uncertainty on
the paths between them (27 ps and 8 ps plus 30 ps of pin skew), so the two
pins must arrive within 30 ps of each other at every corner. Larger skew between
the pins is not covered by the macro's sign-off, and the Liberty view does
not show these internal paths. There is no other clock and no asynchronous
input.

Resets
------

Both resets are synchronous and active low. ``rst_n`` must be held for at
least 16 ``clk`` cycles and ``aresetn`` for at least 8 ``aclk`` cycles. They
may be asserted alone or together, in any order. With r1 the first edge at which
``rst_n`` is sampled low and h1 the first at which it is sampled high
again, the macro refuses Stokes words at every edge from r1 + 2 to h1 + 3. After a core reset, software commits the
taps again, because the active set returns to the identity.

Data ports
----------

The converter must honour ``stokes_ready``. A word presented while
``stokes_ready`` is low must be held, with ``stokes_data`` unchanged, until it
is taken. A converter that ignores ``stokes_ready`` loses words whenever the
FEC decoder applies backpressure, and the macro counts them in
``LOST_COUNT`` by the rule of the interface.

The pipeline moves only when a new word enters it, so output word k leaves
once input word k + 31 has entered. A source that needs every word out,
for example at the end of a test burst, sends 31 more words after its
last one.

Both data ports carry one word per ``clk`` cycle at full rate. Input and
output budgets are 380 ps (Stokes) and 450 ps (soft symbols) of the 909 ps
period, counted from the mean clock arrival at the port registers, and
900 ps of 1,818 ps on the AXI port.

Pins and power
--------------

Stokes pins are on the west edge, soft symbol pins on the east edge, the
AXI pins with ``aclk`` and ``aresetn`` on the north edge at the west end,
``clk`` and ``rst_n`` on the north edge at the center, and the scan pins on
the south edge at the center. Signals use M1 to M7. Power and ground are
brought in on an M8 and M9 mesh. The static IR drop budget of 2% per rail is
shared as 1.3% in the top and 0.6% in each tile. The tile's own drop is
0.54% on VDD and 0.39% on VSS, measured from the sites where the top's via
stacks land on its M5 straps. The top's drop is measured from the bump
array that the chip is expected to place over the macro, listed below. A
different array needs the top's drop measured again.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - bump pitch
     - 43.2 um east to west, 38.16 um north to south
   * - rows
     - three, at y = 19.08, 57.24 and 95.4 um from the south edge
   * - columns
     - fourteen, the first VDD bump at x = 10.76 um and the first VSS bump
       at x = 50.76 um from the west edge
   * - supplies
     - VDD and VSS alternate along a row and between rows (a checkerboard)
   * - landing
     - a pad of about 16 um, over the top's M9 straps (2.0 um wide, a
       supply pair every 7.2 um), feeding every strap of its own supply
       that it covers

``signoff/bumps.py`` writes these sites as the feed points of the top's
sign-off configuration.

The supply pins are the top's M9 straps, 2.0 um wide and running north to
south over the core's height: a VSS strap every 7.2 um from 7.56 um off the
west edge, and a VDD strap 3.2 um east of each. In run 039's sign-off the
macro draws 104.2 mW at TT on the workload, which is 149 mA on each rail
at 0.7 V. The eight tiles take 52.8 mW (6.6 mW each, from the tile's own
sign-off), the four SRAMs 36.2 mW and the top's cells 15.2 mW. Sign-off
counts each SRAM at 9.05 mW, the 6.05 mW of its typical-only view plus
the 3 mW that the limits add, so every power and drop figure that
includes the SRAMs is an estimate. With 3 mW per SRAM, as the
specification assumes, the macro draws 80.0 mW, 114 mA per rail.

.. list-table::
   :header-rows: 1

   * - Static drop (VDD / VSS)
     - Budget
     - Measured
   * - tile, from the top's via-stack sites
     - 0.6%
     - 0.54% / 0.39% (run 018)
   * - top, from the bump array, SRAMs at 9.05 mW
     - 1.3%
     - 1.87% / 1.88% (run 039, open)
   * - top, SRAMs at 3 mW
     - 1.3%
     - 1.23% / 1.35% (run 039, the ir check alone, open on VSS)
   * - top, SRAMs at 3 mW, two mid-height VSS stacks (commit e25cdf3)
     - 1.3%
     - 1.23% / 1.13% (run 039's routing with that grid rebuilt, the ir
       check alone; not yet routed)
   * - tile, from that grid's via-stack sites
     - 0.6%
     - 0.54% / 0.38% (the tile's ir check alone)

Scan
----

``scan_en`` high selects shift mode, in which both clocks run at up to
100 MHz. There are 16 chains from ``scan_in[k]`` to ``scan_out[k]``. Scan flops
have inverting outputs, so a chain may invert the shifted data.
Chains 0 to 14 are on ``clk`` and chain 15 on ``aclk``. Their lengths in
run 039, tile registers included, are listed below.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
   * - 0, 1, 2
     - 1,718, 1,750, 1,955
   * - 3, 4, 5
     - 1,829, 1,828, 1,346
   * - 6, 7, 8
     - 1,829, 1,495, 1,881
   * - 9, 10, 11
     - 1,956, 1,828, 1,219
   * - 12, 13, 14
     - 1,956, 1,474, 1,719
   * - 15 (``aclk``)
     - 372

The longest chain takes 1,956 shift cycles.

Views
-----

``make handoff`` collects the views in ``build/handoff``: the GDS with the
tiles merged in, the LEF, Liberty at SS and FF with an early copy of each
for min analysis, the netlists of both levels
in one file, the SPEF of both levels at SS and FF (the tile's to be read
with ``-path`` for each of the eight instances) and the two SDC files. The
Liberty views are written one corner a session from the final database
with extracted parasitics, with the clock pins undriven and without
derates, so the chip applies its own OCV. Their ``max_clock_tree_path`` is
the macro's clock insertion delay, against which the chip's tree balances
the macro: over both clocks and both edges, the min and max clock tree
paths of run 039's views lie between 0.45 and 0.62 ns at SS and between
0.21 and 0.33 ns at FF (run 037's views: the same within 0.5 ps). The tree under ``clk`` changed in the route ECO
rounds of runs 036 and 037 (tile clock chains shortened), and the views'
``max_clock_tree_path`` of ``clk`` moved from 0.37 to 0.39 ns to 0.56 to
0.62 ns at SS and from 0.23 to 0.25 ns to 0.21 to 0.23 ns at FF, while
the ``min_clock_tree_path`` stayed within 0.3 ps. Which register path
``write_timing_model`` takes for each has not been traced, so the macro
is best balanced on the range as given.

``write_timing_model`` writes one clock-to-output arc for each output
edge, from the latest arrival at the output. Where the earliest arrival
from the same clock edge is earlier, a hold check at the chip top would
read the macro's output too late: on run 039's layout the early
clock-to-output of nine checked outputs is 8.4 to 18.3 ps earlier than
the view's at SS. The early views (``rxdsp_ss_early.lib``,
``rxdsp_ff_early.lib``) are copies of the views with each output's
clock-to-output tables moved earlier by the difference between its
latest and earliest arrival from its clock, for each edge, timed on the
final database as the views are (``flow/early_view.tcl``; at most
29.3 ps at SS and 14.4 ps at FF, on ``scan_out[7]``). Read each view for
max analysis and its early copy for min analysis (in OpenSTA,
``read_liberty -max rxdsp_ss.lib`` and ``read_liberty -min
rxdsp_ss_early.lib``). The outputs that a tile's pin drives
(``scan_out``) carry the top's part of that difference only, since the
top times the tiles by their own views, which are late-only in the same
way.

Known open items
----------------

The macro is not signed off. Run 039's layout passes every check of its
sign-off except the static IR drop, which is 1.87% on VDD and 1.88% on
VSS against the top's 1.3% (see Pins and power). The tile's Liberty
views are late-only for clock-to-output, as the top's own views are
without their early copies, so the top's timing against the tiles'
earliest outputs rests on the flat run, which passes at SS and FF in both
modes. The flat run also shows setup misses of up to 26.8 ps at SS in
func mode from ``scan_in`` into the SI pins of the tiles' first scan
registers, which func mode does not select, and hold misses of up to
0.8 ps at SS in shift mode from ``s_axi_rready`` and ``s_axi_awaddr[4]``.
The SRAM has a typical-only view, so every figure that includes it is an
estimate.
