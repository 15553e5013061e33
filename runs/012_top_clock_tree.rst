Top placement and clock tree
============================

Placement
---------

The top's timing-driven global placement never converged. With the
padding of one site on each side its minimum feasible density is 0.61
(GPL-1004), and the trial repairs of timing-driven placement add 5 to 15%
more. Run 008 reverted to a snapshot at overflow 0.227, and legalization
then moved cells up to 52 um (window sums into the channel beside tile 5,
-161.5 ps). What we tried on the same netlist:

.. list-table::
   :header-rows: 1

   * - Global placement
     - Outcome
   * - timing driven, density 0.60, padding 1 (run 008 settings)
     - reverted at overflow 0.22, WNS -161.5 ps after placement
   * - timing driven, density 0.70 or 0.72
     - GPL-0305, no placement
   * - not timing driven, density 0.60
     - converged at overflow 0.10, but the broadcast registers stayed at
       the west end beside the tap writes, -464 ps to tile 7
   * - timing driven with a placement region for the broadcast, window and
       loop registers between tiles 3 and 4
     - GPL-0307 in both the timing-driven and the plain mode
   * - timing driven, keeping none of the trial buffers
       (``-keep_resize_below_overflow 0``), density 0.60
     - converged at overflow 0.10 (iteration 392), WNS -108.7 ps after
       placement and repair

The last is the flow's setting for the top (``rxdsp_GPL_ARGS``). The
broadcast registers drive all eight tiles, so their wire length is the
same anywhere between tile 0 and tile 7 and the placer does not pull them
to the center. The worst paths after placement were the broadcast to tile 0
and tile 7 and the window sums.

Clock tree
----------

The stock tree left the top's branches far apart. The mean register
arrival behind each clock gate ranged from 465 to 665 ps at SS, the
ungated ``clk`` registers from 593 to 736 ps, and ``aclk`` arrived 331 ps
before ``clk``, because ``clk`` is balanced against the tiles' own 221 ps
of insertion. Setup after repair was -135 ps and 6,603 endpoints missed
hold by up to 297 ps.

The clock tree stage now brings the mean arrival of every branch (each
clock gate, the register tree of each clock, and each tile with its own
insertion delay added) within 20 ps of the latest one, with BUFx4 chains at
the branch roots. That converged in four rounds at 692 ps, and setup repair
then ended at -1.4 ps on one endpoint (the window sums).

Hold is still far off. 7,118 endpoints miss, by up to 219 ps, nearly all on
scan inputs. One of the worst::

    scan_in[7] (in), input delay 0 from the mean arrival     650.3
    u_ingress.entry[0][232]_reg/CLK                           809.8
      ... clkbuf_2_2_0__16974_  655.9, wire13258  705.5, clkbuf_leaf_30__16974_  796.9
    slack (VIOLATED)                                         -124.4

The registers behind one gate spread over 200 um (the west region, three
channels and the center), and the tree below a gate is uneven by up to
140 ps. Port registers far from the mean arrival, and scan chains that
cross from one gate's registers to another's, then need hold buffers by
the thousand. Cloning each gate for every 65 um column made it worse
(setup -173 ps, 13,663 hold buffers and RSZ-0060), so it was dropped.
Hold repair at the top is capped at 5% of the cells (``rxdsp_HOLD_BUFFERS``),
which left -161 ps, because buffering every path overfilled the west region
until legalization failed on 101 cells.

Global route
------------

With M6 and M7 at a layer adjustment of 0.10 the clock-tree database kept
208 overflow (176 on M6) after 30 iterations, and the router suggested less
reserve. With none on M6 and M7 it routed without overflow in 12 iterations
(M6 at 44.4%, M7 at 14.8%). Hold repair on the routed estimates ran for more
than 20 minutes without finishing its first pass and was stopped; at the top
hold repair now happens only in the clock tree stage.

Setup repair on the routed estimates reached -11.3 ps, but legalization then
moved cells by up to 97.8 um (HPWL +9%), and the database left the stage at
-393.7 ps (TNS -9,709 ps) and -116.1 ps of hold at SS::

    g_tile[6].u_tile/metric[72] (lane_tile)   38.2 fF  457.1 ps
    _18401_/Y (MAJx2)                         33.6 fF   96.5 ps
    g_pair[3].u_pair_sum.pair_sum[89]_reg/D   slack -393.7

Repair places its buffers where the wire wants them, which at the top is
often over a tile, and legalization then carries them to the nearest
channel. The pair sums, lane sums, window sums and the broadcast to tiles 6
and 7 fail that way. That is the next work on the top, together with the
hold misses above.

Detailed route
--------------

Detailed routing of that database (8 threads) ran for 115 minutes and was
stopped in its 19th iteration, before it wrote a database. The violations
by iteration::

    15650 3704 3297 818 496 357 317 294 182 146 132 109 84 64 51 49 49 76 49

The first iteration took 21 minutes, and from the 15th on each took about
two minutes without going below 49 (M4 shorts and spacing, M3 and M2
spacing, a few cut spacing on V3 and V4, three on M6). The stage has no
limit on iterations, so the next run caps them (``-droute_end_iter``) and
clears what is left by an ECO on the routed database. No GDS, hand-off
view or sign-off run of the top exists yet.
