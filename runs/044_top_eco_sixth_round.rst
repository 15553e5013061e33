Run 044: the top's sixth route ECO round
=========================================

Run 044 is run 043's build carried one round further: ``make rxdsp-final``
at 12 threads on the flow of commit 2a8eaa9, which adds a sixth route ECO
round (``eco6``, ``flow/rxdsp.route_eco6.tcl``) on the fifth round's route,
then the finish stage, GDS, views, early views, hand-off, the top's whole
sign-off (``signoff run signoff/rxdsp.toml --record``) and the project's
own checks. Every stage up to the fifth round was up to date from run 043
and did not run again. The tile was not built again.

The round's aims, from run 043's sign-off and flat run: the input path
from ``stokes_data[134]`` into ``u_ingress.port_lost_reg`` (-26.1 ps), four
slew pins on one net, one M3 short between VDD and ``net5871`` in pair
channel 1, the stall path into tile 7 (-7.4 ps flat) and the clock skew
across the hierarchy (106.3 ps flat). The script's header gives the
figures behind each change.

Port budgets on the extracted wires
-----------------------------------

The SDC sets the port budgets against the register nearest the mean clock
arrival, which ``at_mean_arrival`` measures when the SDC is read. The
shared route ECO stage reads the SDC before the extraction, so rounds one
to five took that register on unextracted wires. On run 043's final
database, read in that order, setup at SS reads -3.6 ps (the fifth round's
own figure); with the extraction read first, -24.5 ps, against sign-off's
-26.1 ps. The sixth round reads the extraction first. Its own timing then
read the worst setup at SS as -24.5 ps before repair and +4.7 ps after,
and sign-off read +4.7 ps.

First attempt, stopped
----------------------

The first attempt gave the gates behind an input's hold buffers the
port's own net through a new BUFx2 each, for the ports with a path under
40 ps of setup slack at SS: 27 BUFx2 at the west edge, among the input
ports' hold buffers. With the round's other changes, its detailed route
went from 1,250 violations to 598 after two iterations and 306 after 16,
at about 8 minutes an iteration, and it was stopped there without a
report of where the violations lay. The second attempt steps the hold
buffers down instead (HB4xp67 to HB3xp67 and so on to BUFx2, while the
port keeps 15 ps of hold slack), which adds no net.

The round
---------

From ``build/rxdsp/eco6.log`` (8,436 s, 23.0 GB peak):

- 26 stokes_data ports had hold buffers stepped down; on
  ``stokes_data[134]`` the nearer HB4xp67 went to a BUFx2 and the other to
  an HB3xp67 (setup at its first buffer -24.5 to +52.5 ps, hold 57.8 to
  22.7 ps, on the round's timing before repair).
- ``repeater_1498`` and ``repeater_1500`` on the stall broadcast to tiles 6
  and 7 (setup slack 44.0 and 52.5 ps at their ``run_next`` pins) became
  BUFx12f.
- the middle delay buffers of tiles 2 and 3's clock chains were removed
  (pins at 347.1 and 345.4 ps, median 335.2 ps).
- ``eco6_gate_delay_0`` (BUFx4) went ahead of the clock pin of
  ``_30191_``, the gate of pair 0's 126 pair-sum registers.
- the slew step made ``g_pair[2].u_pair_sum.pair_sum[103]_reg`` an
  SDFHx2 (no pin over the limit left on placement estimates).
- an M3 keep-out at 214.242 to 214.362 um by 97.09 to 101.09 um over the
  VDD via stacks beside the fifth round's short, and 16 nets with M3 in it
  routed again.
- repair: 2 cells added (one HB4xp67 among them), 34 resized, 2 removed;
  86 nets routed again besides the 16.
- detailed route, 32 iterations: 1,136, 649, ... 300 after 11, 232 after
  16, 63 after 21, 31 after 32.
- after: setup at SS +4.7 ps, hold at FF +10.0 ps, shift hold +10.3 ps,
  3 pins over the slew limit, 31 router violations.

Sign-off of the top
-------------------

``signoff run signoff/rxdsp.toml --record -j 8`` on the final layout
(21 minutes): SIGNOFF FAIL, 23 checks passed; failed: drc, slack; open:
routing, ir, lvs, electrical. Passed: lock, design, bench, size,
placement, structure, coverage, crossings, grid, parasitics, equiv,
corners, macros, power, exceptions, clocks, constrained, sdc, gatesim,
rtl, mutants, levels, goals (``runs/signoff.csv`` holds the figures).

- slack: every item passes; the check fails only because the pending
  row ``rxdsp:slack`` had nothing left to excuse, and the row is removed.
  Setup at SS in func mode +4.7 ps (the stall path from
  ``u_flow.run_next_reg`` into tile 7's ``run_next``), +119.2 ps at TT,
  +168.7 ps at FF; shift met. Hold +10.0 ps at FF, +11.5 ps at SS, +12.9 ps
  at TT.
- electrical: 3 pins over the 320 ps slew limit at SS, worst ``_19465_/A``
  at 323.1 ps and ``_19127_/A`` at 323.0 ps.
- routing: 31 violations, all in pair channel 1 at x 211.7 to 214.3 um and
  y 96.0 to 102.1 um, around the keep-out: M3 spacing to the VSS via stack
  column (214.155 to 214.164 um) on ``_08665_`` and
  ``g_pair[1].u_pair_sum.metric_west[101]``, cut spacing on V3, M4
  end-of-line keep-outs, and shorts.
- lvs: 6 shorts, the same places.
- drc (1,240 s, the deck's 142 windows): 6 markers in three M4 rules,
  M4.AUX.3 at (214.06, 98.28) and (214.16, 98.28) um, M4.S.1 at
  (214.25, 96.36) and (214.25, 96.38) um, M4.S.2 at (214.12, 101.44) and
  (214.09, 101.44) um, all in the same cluster; run 043 passed.
- ir: see the pending row.

The keep-out took the VDD stack column's M3 from the nets around it, and
the router pushed them against the VSS stack column 0.09 um west, where
the fifth round had one violation. The keep-out made the channel worse.

Flat timing
-----------

``make flat-timing`` on the final netlists and SPEF:

- clk skew across the hierarchy: 89.3 ps at SS (was 106.3 ps) and 71.7 ps
  at FF; aclk 24.2 and 36.4 ps.
- the input paths pass; setup WNS at SS in func mode is the stall path.
- stall setup into tile 7's ``run_reg``: -24.9 ps at SS (was -7.4 ps).
  ``repeater_1498``, made a BUFx12f, was sized past its slot and legalized
  again; it now takes 70.2 ps (50.0 ps as a BUFx4f) and ``wire5876``
  behind it 84.2 ps (71.0 ps). The step that estimates gave +27.9 ps at
  tile 7's pin lost 17.5 ps on the routed wires. Sign-off reads the same
  path +4.7 ps (was +24.7 ps).
- hold: +7.5 ps at SS, +5.4 ps at FF.
- crossings in func mode: setup at SS +56.1 ps from ``aclk`` to ``clk``
  and +65.9 ps from ``clk`` to ``aclk``; hold at FF +10.6 and +11.4 ps.

The remaining figures of the project's checks are in the README and
``signoff/pending``.

What this leaves
----------------

- A seventh round: take the M3 keep-out out and route pair channel 1's
  nets again; give ``repeater_1498`` back its BUFx4f in its slot and
  split the long net from ``wire5876`` to ``repeater_1499`` instead; one
  more slew step for the three pins at 323 ps.
- The IR drop, as in run 043.
