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
     - 14
     - 2.0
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
mid-height stacks to 14 rows. The top's M5 blockage over the tiles is made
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

Tiles
~~~~~

The tile's grid is unchanged: rails on M1/M2 and 0.12 um M5 straps every
5.4 um, 11 of each supply. ``signoff/tile_sources.tcl`` reads the top's grid
database, takes the tile with the fewest stack sites and writes them in
tile coordinates as the ``[power]`` sources of ``signoff/lane_tile.toml``.
Every tile sees the same 77 sites per supply, since the M8 straps cross
all tiles at the same heights. Note that ``pdngen`` drops the VDD stacks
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

- The top misses 1.3% by 0.5 points and the sum misses 2%. With each SRAM
  at the specification's 3 mW in all, the same analysis gives 1.15% and
  1.10% at the top, and the sums are 1.69% and 1.49%. The check's 9.05 mW
  per SRAM needs either that accounting settled or a bump column over the
  SRAM column. With such a column added to the analysis the top still
  reads about 1.6% at 9.05 mW, because the SRAMs' own connection then
  dominates. Wider SRAM straps (0.408 um) with 12-row stacks give 1.63% and
  1.75% in the same analysis, at the cost of about 200 more M6 tracks across
  the SRAM column, so we have not taken them.
- The grid has not been routed. The 14-row stacks written by the script,
  the eight-row SRAM stacks, the 2.0 um M8/M9 straps and the M5 straps
  every 2.7 um have seen neither the router nor the DRC deck.
- ``signoff/rxdsp.toml`` holds the old feed points. They are written again
  by ``signoff/bumps.py`` from the rebuilt top's DEF (180 per supply on
  run 013's outline).
- The channel rails depend on what the new floorplan puts in the channels.
