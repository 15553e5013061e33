Run 045: the top's seventh route ECO round
==========================================

Run 045 is run 044's build carried one round further: ``make handoff``
at 12 threads on the flow of commit 56636bd, which adds a seventh route
ECO round (``eco7``, ``flow/rxdsp.route_eco7.tcl``) on the sixth round's
route, then the finish stage, GDS, views, early views and hand-off, the
top's whole sign-off (``signoff run signoff/rxdsp.toml --record -j 8``)
and the project's own checks. Every stage up to the sixth round was up to
date from run 044 and did not run again. The tile was not built again.

The round's aims, from run 044's sign-off and flat run: 31 router
violations, 6 LVS shorts and 6 DRC markers around the sixth round's M3
keep-out in pair channel 1, three slew pins at 323 ps, and the stall
path into tile 7 in flat timing (-24.9 ps at SS). The script's header
gives the figures behind each change.

The stall broadcast
-------------------

The stall register ``u_flow.run_next_reg`` stands at x 297 um. Its
output went 213 um west through ``repeater_source_6`` and ``repeater_8``
to the inverter ``_17011_`` beside pair 0 (x 84.6 um), and from there one
chain of repeaters ran east to tile 7 (x 534 um). On run 044's flat
timing the path into tile 7 spent 78.4 ps in that inverter and 235.9 ps
in ``repeater_8`` and the repeaters from ``repeater_source_957`` to
``repeater_1498``. The round puts ``wire5876``, which drives tile 4 and
through ``repeater_1499`` and ``repeater_1500`` tiles 5 to 7, behind a new
INVx6 (``eco7_stall_east``) on ``repeater_source_6``'s net beside the
register. Tiles 0 to 3 keep the west chain.

First attempt, not used
-----------------------

The first attempt of the round also ran the detailed route a second time
over the violations that the first route left (13), with the wires of
every net within 1 um of a violation on any layer removed: 401 nets,
3,316 violations at its start and 218 after 12 iterations
(8,495 s in all). Its database was not used. The second attempt drops
that step; its first route took the same course, iteration for
iteration (1,808, 850, ... 13), as the thread count and inputs were the
same.

The round
---------

From ``build/rxdsp/eco7.log`` (6,130 s, 23.1 GB peak):

- before: setup at SS +4.7 ps (the stall path), hold at FF +10.0 ps,
  3 pins over the slew limit, 31 router violations on 23 nets.
- ``wire5876`` (ahead of tiles 4 to 7) taken off ``repeater_1498_net``
  onto ``eco7_stall_east`` (INVx6_ASAP7_75t_SL).
- the fifth round's slew step split ``repeater_source_873_net`` behind a
  new BUFx6f (``eco5_branch_buffer_0``) at x 213.2 um, and the third
  round's step made ``g_pair[2].u_pair_sum.pair_sum[72]_reg`` an SDFHx2;
  no pin over the limit left on placement estimates.
- repair: 2 cells added (the INVx6 and the BUFx6f), 1 resized, none
  removed; 31 nets routed again, and 73 more with M3 at the strap column
  once the sixth round's keep-out was taken out.
- detailed route, 32 iterations in 97.9 minutes: 1,808, 850, ... 409
  after 10, 146 after 16, 50 after 21, 13 after 32.
- after: setup at SS +12.5 ps, hold at FF +10.0 ps, shift hold +10.2 ps,
  1 pin over the slew limit, 13 router violations.

Sign-off of the top
-------------------

``signoff run signoff/rxdsp.toml --record -j 8`` on the final layout
(about 17 minutes): SIGNOFF FAIL, 24 checks passed; failed: drc; open: routing,
ir, lvs, electrical. ``runs/signoff.csv`` holds the figures.

- drc: every item passes; the check fails only because the pending row
  ``rxdsp:drc`` had nothing left to excuse, and the row is removed.
- slack: 36 of 36 items pass. Setup at SS in func mode +12.5 ps
  (``u_lane_sum.lane_sum[40]_reg`` into ``u_window.window_sum[55]_reg``),
  +138.4 ps at TT, +168.7 ps at FF; shift setup +6.08 ns. Hold +10.0 ps at
  FF, +11.1 ps at SS, +12.9 ps at TT.
- electrical: 1 pin over the 320 ps slew limit at SS in both modes,
  ``repeater_1017/A`` at 323.1 ps.
- routing: 13 violations. Nine are M3 spacing between a signal wire and
  the VSS via stacks' M3 pads of pair channel 1's strap column, and three
  are M3 shorts to the VDD pads beside them (x 214.06 to 214.36 um, y 86.9
  to 101.8 um); one is V4 cut spacing to a tile's edge obstruction at
  (215.03, 100.52) um.
- lvs: 1 short, VDD to ``_01071_``, ``_01081_`` and ``_02873_`` (the three
  M3 shorts).
- ir: 1.8693% on VDD and 1.8724% on VSS, as in runs 043 and 044.

Where the channel's violations lie
----------------------------------

Read from ``build/rxdsp/eco7/route.odb``: the M3 tracks there lie at
x 214.173, 214.209, 214.245, 214.281, 214.317 and 214.353 um (36 nm
pitch, 18 nm wires). The VSS stacks' pads span 214.065 to 214.155 um and the VDD pads
214.257 to 214.347 um. A wire on the track at 214.173 um (214.164 to
214.182 um) stands 9 nm from the VSS pads, against 18 nm of spacing; one
on 214.245 um would stand 3 nm from the VDD pads, and one on 214.353 um
overlaps them by 3 nm. Between the two columns only the track at
214.209 um is legal, and the detailed route takes the two beside it:
``_01111_`` runs on 214.173 um from y 97.96 to 99.68 um, past three VSS
pads, and ``_01081_`` on 214.353 um from y 100.85 to 101.35 um. The
channel holds pair 1's pair-sum registers one SDFH a row (x 213.57 to
214.92 um) right under the straps. The sixth round's keep-out covered the
whole VDD column (214.242 to 214.362 um) with its tracks, and the nets
then took the track at 214.173 um beside the VSS column.
M3 keep-outs on exactly the three tracks beside the pads, which leave
the legal track free, have not run.

Flat timing
-----------

``make flat-timing`` on the final netlists and SPEF passes at both
corners in both modes:

- stall setup at SS +254.3 ps (was -24.9 ps), its worst endpoint now
  tile 3's ``run_reg``; at FF +489.7 ps. Stall hold +30.5 ps at SS and
  +5.5 ps at FF.
- setup WNS at SS in func mode +4.8 ps (the input ``stokes_data[6]`` into
  ``u_ingress.port_lost_reg``); hold +7.5 ps at SS, +4.9 ps at FF.
- clk skew across the hierarchy 87.1 ps at SS and 71.7 ps at FF; aclk
  24.4 and 36.5 ps.
- crossings in func mode: setup at SS +55.2 ps from ``aclk`` to ``clk``
  and +66.1 ps from ``clk`` to ``aclk``; hold at FF +11.4 and +11.8 ps.
- broadcast: setup +63.5 ps at SS, hold +23.5 ps at SS and +10.1 ps
  at FF.

Other checks
------------

``make scan-flush`` (4 tile chains, 16 top chains), ``make reset-sim`` and
``make liberty-check`` (every difference within 7.3 ps) pass.
``make check-targets``: 22 items, 1 fails, the IR drop sum as in runs 043
and 044.

What this leaves
----------------

- An eighth round: M3 keep-outs on the tracks at 214.173, 214.245 and
  214.353 um along pair channel 1's strap column, and the nets on them
  routed again; a slew step for ``repeater_1017/A``.
- The IR drop, as in run 043.
