Design review
=============

The plan was reviewed before design work by engineers who had no part in
it and worked only from the requirements and the plan. They worked concrete
cases through it and reported faults that they could show. A second round
on the specification added R13 to R16. Each row gives the failing case,
its severity, the fix now in the specification (or why there is none) and
the test or run that covers it. Bench runs are those of
``verification.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A relay on the long lane paths only puts lanes out of step. With one
       relay on lanes 4 to 7, tile 4 takes word c+1 of tile 3 as its
       previous symbol, and the lane sum adds lanes of two words.
     - high
     - Every lane input, soft output and metric path has the same register
       count (positions 1 and 30, pair sums at 17), padded in the top.
     - ``+test=workload`` bit for bit against the model, and the lane path
       count of ``make check-targets`` on the netlists (4 input, 3 soft and
       3 metric registers at the top on every lane, on the placed top).
   * - R2
     - The hold was sized to an 8-step loop. One relay added at placement
       makes every symbol meet the previous window's phase and forces a new
       tile.
     - high
     - The loop is exactly 11 steps for every tile (positions 16 to 27),
       with three pad registers at the center. The hold is the metric depth
       plus 11, 15 registers.
     - ``+test=drift``, where an off-by-one rotation fails the bit-exact
       check, and the loop count of ``make check-targets`` on the netlists
       (11 for every tile, on the placed top).
   * - R3
     - SRAM read data does not survive a stall. With the read port off in a
       stall, the read data is unknown and corrupts the window sum until a
       restart.
     - high
     - The read port is enabled in every cycle at the address that the next
       run cycle needs. The project's SRAM model returns unknown data when
       the read port is off, so a design that relied on held data fails.
     - ``+test=stall_w4`` and ``+test=stall_w16`` on RTL, and the sign-off
       gate simulation of the tile's netlists (run 010).
   * - R4
     - Channel relay registers had no stall replica. A free-running relay
       between stalled stages loses one word and repeats the next.
     - high
     - Each channel with relay or pair-sum registers has its own stall
       replica, and no pipeline register is clocked without one.
     - Stall runs and ``+test=workload``, and the clock-gate check of
       ``make check-targets`` (every relay, pair-sum and half-sum register
       behind a gate enabled by a stall replica, on the placed top).
   * - R5
     - B/2 SRAMs is a fraction for odd B, and above B = 8 the SRAMs no longer
       fit one column.
     - medium
     - ceil(B/2) SRAMs, and a second column with the outline derived again
       above B = 8. B stays within 6 to 12.
     - The first synthesis record in ``runs/``.
   * - R6
     - An AXI reset alone returned W to its default without clearing the
       window. With W going from 16 to 8 each accumulator keeps a residue and
       the pick stays wrong.
     - high
     - The window keeps a ``clk``-domain copy of W and clears whenever that
       copy changes, whatever the cause.
     - ``+test=axi_reset``.
   * - R7
     - Clearing the window while running gives all-zero sums, the pick ties
       at 0, and the unwrap slips by a quarter turn.
     - high
     - While the window fills, the pick, the unwrap state and the broadcast
       phase hold.
     - ``+test=window``, with W written while the pick sits in the middle
       of the quarter turn (b = 3 at B = 7).
   * - R8
     - The requirements give the converter only a valid, so a converter
       that ignores a ready loses words when ``soft_ready`` stalls the
       core.
     - high
     - ``stokes_ready`` stays, and the converter must honour it. A word that
       is presented and then withdrawn or changed before its transfer is
       counted as lost (see R15).
     - ``+test=workload`` backpressure, and ``+test=ignore_ready`` for the
       flag and the count.
   * - R9
     - W outside 4 to 16 breaks the collision and overflow arguments (W = 1
       reads the word being written, W = 17 can wrap 15 bits).
     - medium
     - The W field holds only 4 to 16, and writes outside are clamped.
     - ``+test=window`` with writes of 3, 4, 16 and 17.
   * - R10
     - M6 over the tiles was nearly used up at the busiest cut (about 1,120
       wires against about 1,230 tracks).
     - high
     - Pair sums in the channels cut the metrics from 512 to 288 wires, and
       the shadow taps sit at the center. About 850 wires remain.
     - Global route of the top. Run 008 showed 106,548 overflow, which run
       009 traced to the router's capacity model rather than the buses. With
       that fixed, M6 is at 42.5% with 133 overflow left before the extra
       iterations of the routing stage.
   * - R11
     - An outline of 470 by 94 um had no room for channels, and the top's
       area was undercounted.
     - high
     - The outline is derived from the flop inventory at scan-flop area,
       plus channels, halos and margins.
     - Floorplan derivation in ``flow.rst`` and the utilization check at the
       first placement.
   * - R12
     - A rule of round trip plus two contradicted a depth of four, and one
       more relay on a notice path drops the rate to 0.8 words per cycle.
     - medium
     - The depth is the round trip plus one, derived in the RTL, with six
       entries.
     - ``+test=workload`` printing ``FIGURE symbols_per_cycle``, which must
       be 8.
   * - R13
     - ``clk`` and ``aclk`` enter at separate pins from a divider outside.
       With 8 ps of hold uncertainty only, a ``clk`` to ``aclk`` path that
       closes at 0 ps misses hold by 22 ps on the chip if ``aclk`` arrives
       30 ps late, and the Liberty view does not show these paths.
     - high
     - Inter-clock uncertainty between ``clk`` and ``aclk``, both ways,
       of 57 ps for setup and 40 ps for hold, the ordinary 27 ps and 8 ps
       plus 30 ps of pin skew. ``interface.rst`` limits the skew between
       the two pins to 30 ps.
     - The SDC of both modes, and the timing runs of the top.
   * - R14
     - A commit that waits for a run cycle can copy a mixed tap set (six
       taps of a newer write), and an AXI reset in the wait loads reset
       taps. Software that waits for the commit before the converter starts
       hangs.
     - high
     - The active set is loaded at the first ``clk`` edge after the commit,
       stall or not, before another AXI write can land. The broadcast
       register still moves only on run cycles, so all lanes change
       together.
     - ``+test=taps``, with commits while the core is stalled and a tap
       write right after a commit.
   * - R15
     - A drop rule for words that arrive with the buffer full contradicts
       valid/ready. A converter that holds word N for 100 cycles would be
       charged 100 lost words, and one that reads the rule as the protocol
       moves on after presenting N.
     - medium
     - A transfer is valid and ready high at one edge, with valid and data
       held until then. A word counts as lost only when it is withdrawn or
       changed before its transfer.
     - ``+test=workload`` (a compliant converter held by backpressure sees
       no loss) and ``+test=ignore_ready``.
   * - R16
     - The test-phase rotation had no stated direction. Read as a
       multiplication by (cos + j sin), a symbol turned by -22.5 degrees
       picks +22.5 degrees, and the final rotation by (cos - j sin)
       doubles the error. A model written from the same text agrees.
     - high
     - The metric turns each symbol by (c - js), as the rotate unit does.
     - ``+test=drift`` compares recovered 16QAM points with the transmitted
       ones, which does not rest on the model.

Review of the floorplan revision
--------------------------------

The first full pass missed setup by 609 ps and showed 172 ps of clock skew
across the hierarchy, because each clock gate's registers were spread over
the die and repair buffers had no rows near their wires. The revised
floorplan (regions, planned repeaters in the channels, channel widths from
their contents, and a clock spine) was reviewed in one more round, by a
reviewer who had no part in it and worked from the requirements and the
plan. Its first draft ran the buses in a corridor north of shortened tiles.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - Repeaters in a 4.3 um corridor north of the tiles lie up to 50 um
       from the M6 wires that they serve, since about 780 of the 850 wires
       at the busiest cut must run over the tiles. A repeater per tile
       width then needs two M7 stubs, about 1,740 M7 wires against 969
       tracks over one tile.
     - high
     - No corridor. Each bus gets its repeaters in the channels that it
       crosses, at the height of its own pins, and the tile stays as it
       is.
     - Run 017: repeater displacement after legalization (none moved) and
       M6 and M7 overflow of the top's global route.
   * - R18
     - Lane relays above their own tiles make a 510 um step from the input
       buffer to lane 7's relay, twice the broadcast step.
     - high
     - Already in the specification: lanes 0 to 3 relay at the west and 4
       to 7 at the center, soft relays of tiles 0 to 3 at the center and 4
       to 7 at the east, so no step exceeds about 290 um.
     - Placed setup of the lane and soft paths at SS (run 017) and the
       lane path count of ``make check-targets``.
   * - R19
     - The tile's 0.28% drop was measured from its whole M5 straps, while
       the top feeds them only where its via stacks land. The drop along
       the straps between stacks is in neither level's figure, so the sum
       understates the real drop.
     - high
     - The tile's sources are the sites of the top's via stacks on its
       straps (``signoff/tile_sources.tcl``), and the split stays 0.6% and
       1.3%.
     - The tile's ir check with those sources (0.54% VDD, 0.39% VSS from
       the 77 sites of run 039's grid; 0.54% and 0.38% from the 77 and 88
       sites of the grid with two mid-height VSS stacks, and 0.54% and
       0.28% from the 176 and 187 sites of run 040's trial grid, ir check
       alone) and the IR sum of
       ``make check-targets`` (runs 030, 031, 035, 037 and 039: 2.41% on
       VDD and 2.27% on VSS with the top's 1.87%, over the 2% limit,
       open).
   * - R20
     - An outline derived without repeaters starts the regions near 65%
       once about 7,000 buffers are added.
     - medium
     - The planned repeaters are in the top's starting netlist, and the
       outline is derived from all top cells.
     - The utilization check of ``make check-targets`` on the floorplan
       database (run 030: 52.8% with the port buffers and 1,148 planned
       buffers at the chains' starts; run 028: 51.4%; run 022: 51.1%
       with 1,835 repeaters).
   * - R21
     - A draft spoke of one remaining pad register. The loop has two
       (positions 24 and 25), and building one gives a 10-step loop in
       which every symbol meets the wrong window.
     - medium
     - The plan names both pads, and a broadcast relay, if one is needed,
       replaces one of them.
     - The phase loop count of ``make check-targets`` on the netlists and
       ``+test=drift``.
   * - R22
     - The IR split was given twice, once as 0.5% and 1.45%.
     - low
     - One split, 0.6% in the tile and 1.3% at the top, as the limits
       give it.
     - The limits files.
   * - R23
     - In the corridor draft the wrap-around field pins and the fields
       between tiles 3 and 4 did not face the corridor.
     - low
     - None needed for the revised plan: the tile's pins do not move and
       the wrap relays stay at the center.
     - None.
