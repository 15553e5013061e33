# Prasiolite-RXDSP

Prasiolite-RXDSP is the receive DSP core of a self-coherent Stokes metro
receiver, hardened as one macro on ASAP7 at 1.1 GHz. Each cycle it takes
eight Stokes samples (256 bits) from the converter and returns eight
dual-polarization soft symbols (256 bits) to the FEC decoder. Eight lane
tiles rebuild the fields, equalize them with a 2x2 complex MIMO and score
every symbol at B = 7 test phases. The top sums the scores over a sliding
window held in four SRAMs, picks and unwraps the phase of each
polarization and broadcasts cosine, sine and the active taps back to the
tiles.

![Top after its second route ECO round (run 035), M6 in cyan and M7 in pink](runs/035_rxdsp_final.png)

The design is **not signed off**. The lane tile is routed to GDS and its
whole `signoff run` passes (run 010, run again as run 018 with its IR drop
measured from the sites of the top's via stacks: SIGNOFF PASS, 0.54%).

The top's newest layout is run 035: run 030's detailed route, the route
ECO stage of run 031, and a second round of that stage on its route.
Regions by hierarchy, planned repeaters in the channels with a planned
buffer at the start of every chain, a buffer on every input port, a clock
spine at 60% of the core height with delay-balanced branches, each SRAM
on a clock leaf of its own, and hold repair with the library's hold
buffers. The first round repairs the nets that it changes on placement
estimates; the second repairs on the extraction of the first one's route,
to hold 10 ps and setup 5 ps (`runs/033_top_eco_second_round.rst`).

Its whole `signoff run` (SIGNOFF FAIL, 23 checks pass) meets
setup and hold at SS, TT and FF on every register path and input, and
misses output setup by 0.2 ps on one path (tile 1's `scan_out[0]` to the
output `scan_out[2]`). It has 25 slew violations at SS (worst 0.355 ns
against 0.32 ns), 72 router violations, 67 of them in pair channel 2
where the metric buses of tiles 4 and 5 enter the pair sum, and 9 LVS
shorts on those wires; the IR drop is 1.87% against 1.3%. Clocks, lock, design,
bench, equivalence, the RTL and gate-level runs, coverage, mutants,
crossings, power and the rest pass. DRC fails on 12 markers at the same spot in pair channel 2 (M4 to M6 spacing, V4 to V6 cut spacing; run 031 had none), which had no pending row when it ran and now has one. In the flat run the stall and
the phase broadcast meet setup and hold at SS and FF in both modes, as
the block's users asked (their other result, the sustained workload on
the final netlists, passes too), and the whole flat run passes at FF; at
SS skew across the hierarchy is 136.2 ps against 100 ps, since the tiles'
clock pins arrive 80 ps apart, and a few other paths miss (setup -37.2
ps from `scan_in[13]` into tile 7, hold -0.7 ps in shift). Every miss
stands in `signoff/pending` with its figure and cause.

The RTL is frozen at commit fbca7e2 (`runs/011_rtl_freeze.rst`). A later
RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Tile figures come from its whole sign-off run (run 010, run 018 for the IR
drop), top figures from the top's whole sign-off run on run 035's final
layout, after its second route ECO round, both recorded in `runs/signoff.csv`, with extracted parasitics at SS, TT and FF and 5% OCV.
The top's figures rest on the tile's Liberty views and the SRAM's
typical-only view, so they are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock at SS, tile | 0.909 ns | setup +48.3 ps SS, +161.2 ps FF | run 010 |
| core and AXI clocks at SS, top | 0.909 and 1.818 ns | setup met on every register path and input at SS; output setup -0.2 ps on one path (tile 1's `scan_out[0]` to `scan_out[2]`) (run 031: -4.5 ps on 4 pair sum endpoints) | run 035 |
| hold, tile | met at SS and FF | +17.9 ps SS, +5.6 ps FF | run 010 |
| hold, top | met at SS and FF | met at SS, TT and FF in both modes (run 031: -1.8 ps at FF on three `stokes_data` inputs) | run 035 |
| clock skew, tile | at most 100 ps across the hierarchy | 25.6 ps, port registers within 20.3 ps | run 010 |
| clock skew across the hierarchy | at most 100 ps | 136.2 ps at SS, 91.1 ps at FF (flat; the tiles' clock pins arrive 80 ps apart; run 031: 136.3 and 91.0 ps); port registers 35.6 ps from their mean at SS against 45.5 ps, clock slew 30.0 ps against 60 ps | run 035, `make flat-timing` |
| flat timing, stall and broadcast | positive at SS and FF, no exception | stall +72.9 ps setup at SS, +5.6 ps hold at FF; broadcast +63.5 ps setup at SS, +9.8 ps hold at FF, in func and shift (run 031: broadcast hold +2.9 ps); the run as a whole passes at FF and fails at SS on skew and on other paths | run 035, `make flat-timing` |
| throughput | 8 symbols per cycle | 8.0 on every run | bench `+test=workload` |
| sustained workload with gaps and backpressure | bit for bit against the model | all runs pass on RTL, on the tile's final netlist and on the top's with its tiles as RTL; on run 035's final netlists of the top and all eight tiles: PASS, 8.000 symbols per cycle over 4,141 cycles (606 s compile, 130 s run, beside other jobs) | `signoff` bench, gatesim, `make workload-gates` |
| mutants | 26 of 30, 14 of 20 in control | 100%, 100% | `signoff` mutants |
| coverage | 90% of lines and branches | 99.7% lines, 99.5% branches | `signoff` coverage |
| cells, all levels | about 240,000 | 243,865 by sign-off's count over both levels (top 27,649 placed, 19,705 of them logic) at B = 7 | runs 010, 035 |
| SRAMs | four | four | |
| starting utilization | 58% tiles, 52% top | 58.3%, 52.8% | runs 011, 030, `make check-targets` |
| outline | 5:1 | 582.768 x 114.48 um, 5.09:1 | run 030 |
| die area | tile at most 6,950 um2, top at most 68,000 um2 | 6,805 and 66,715 um2 | runs 011, 030 |
| plain channels | at most 12 um | 2.592 um plain, 3.888 um beside the pair sums | `make check-targets`, run 030 |
| SLVT share | at most 28% of cells | 18.4% tile, 13.2% top (final) | `make check-targets`, run 030 |
| phase loop | 11 steps | 11 for every tile | `make check-targets` |
| scan | every chain shifts | 4 tile chains and 16 top chains pass on the final netlists | `make scan-flush`, run 035 |
| DRC and LVS | clean | tile clean; top DRC fails on 12 markers in pair channel 2 beyond a stock block's classes in the deck's 142 windows, 9 LVS shorts and 72 router violations, all but 5 in pair channel 2 (run 031: 1 short, 60) | runs 010, 035 |
| static IR drop | under 2% per rail; tile 0.6%, top 1.3% | tile 0.54% (VDD) from the top's via-stack sites; top 1.87% from the bump array; 2.41% on VDD and 2.27% on VSS together | runs 018, 035, `make check-targets` |
| power | | tile 6.6 mW, whole macro 104.2 mW at TT with the workload | runs 010, 035 |

## What is open

- Router and LVS: 72 violations after the second route ECO round, 67 of
  them in pair channel 2 (x 371 to 376 um, y 76 to 96 um) where the
  metric buses of tiles 4 and 5 enter the pair sum, with the 9 LVS shorts
  there; the round's M3 keep-out took every violation off the tiles' west
  edges, where run 031 had 57 (`runs/033_top_eco_second_round.rst`).
- Slew: 25 pins over the limit at SS (worst 0.355 ns against 0.32 ns),
  one of them also at TT and FF. Repair with 10% slew margins (run 033)
  buffered 165 nets, mostly long buses over the tiles, and stalled the
  detailed router at 3,408 violations.
- Output setup misses by 0.2 ps on one path, tile 1's `scan_out[0]` to
  the output `scan_out[2]`.
- Clock skew across the hierarchy: 136.2 ps at SS in the flat run against
  100 ps (91.1 ps at FF passes). Each tile spreads 26 ps inside, but the
  tiles' clock pins arrive 80 ps apart: the tree put four delay buffers
  ahead of tiles 2 to 5 and three ahead of the others. Removing buffers
  at the root end of those chains in an ECO (run 034) rerouted two spine
  nets on M2 and M3 and made skew worse (149.8 ps); an edit that keeps
  the spine nets' wires, or a tree built with the tiles' registers in
  view, is next. The flat run also finds setup -37.2 ps at SS from
  `scan_in[13]` into tile 7 and hold -0.7 ps in shift, which the top's
  sign-off, timing the tiles by their Liberty views, does not see.
- Top IR drop: 1.87% against the top's 1.3%. Sign-off counts each SRAM at
  9.05 mW (6.05 mW from its typical-only view plus the 3 mW that the
  limits add), where the specification assumes 3 mW per SRAM.
- The top's Liberty views match flat timing on every input within 2 ps,
  but their early clock-to-output is up to 18.3 ps late at SS, so `make
  liberty-check` fails. The views hold one clock-to-output arc for each
  edge, which OpenSTA's `write_timing_model` takes from the late path, and
  the early clock path to the output registers is about 19 ps shorter
  than the late one in flat timing even without derates.
- Each miss stands in `signoff/pending` with its figure.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the self-checking testbench and the SRAM model |
| `model/` | the bit-exact Python model, the case generator and its tests |
| `tests/` | generated bench cases, the reset and scan simulations, and the bad inputs of every project check |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the SDC of each mode, and the project's own checks |
| `signoff/` | sign-off configuration of each level, with the locked limits |
| `doc/` | specification, interface, integration notes, flow, verification plan, design review |
| `runs/` | the run table, the sign-off figures, and a record of each run that decided something |

## Tools

The project needs the `signoff` command of this machine, OpenROAD and
OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3
with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in
`/opt/orfs/flow/platforms/asap7`.

## Running it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run` with lock, design, bench, coverage and mutants on the
top, the tile's flow through global placement and scan stitching, `signoff
run --early` on both levels, the floorplan and scan check with its bad
inputs, the model's tests, the four-state reset simulation with its
bad input, and the route ECO round's guide check on a net with split
guides (`make eco-guides-bad`).

`make signoff` builds both levels from their sources to GDS, runs `signoff
run` on each and then the project's own checks: `make scan-flush` (a shift
through every scan chain of the final netlists), `make flat-timing` (both
levels flat in OpenSTA at SS and FF in both modes), `make check-targets`
(the targets that the command does not measure) and `make reset-sim`. A
build from an empty `build/` has not been timed as a whole; the top's
detailed route took 73 minutes (run 030) and each of its two route ECO
rounds about an hour at 12 threads (runs 031 and 035). `make handoff` collects the hand-off views (GDS,
LEF, Liberty at SS and FF, netlist, SPEF, SDC) in `build/handoff`. `build/`
holds every result and can be a link to a cache folder.
