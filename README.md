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

![Top after detailed routing (run 022), M6 in cyan and M7 in pink](runs/022_rxdsp_route.png)

The design is **not signed off**. The lane tile is routed to GDS and its
whole `signoff run` passes (run 010, run again as run 018 with its IR drop
measured from the sites of the top's via stacks: SIGNOFF PASS, 0.54%).

The top's newest layout is run 028: regions by hierarchy, planned
repeaters in the channels, a buffer on every input port, a clock spine at
60% of the core height with delay-balanced branches, each SRAM on a clock
leaf of its own, and hold repair with the library's hold buffers. Its
detailed route converged to 170 violations in 16 iterations, 169 of them
in pair channel 1. The route ECO stage, which crashed on every earlier top
because it extracted the route in its own session before routing again
(run 027), now reads the SPEF of an extraction stage and repairs the
route. The newest whole `signoff run` of the top is still run 022's, taken
on its detailed route without repair (SIGNOFF OPEN): setup -12.6 ps at SS,
hold -60.6 ps at FF on 340 endpoints, 310 slew violations, 92 router
violations, 7 LVS shorts and 1.90% of IR drop against 1.3%. Lock, design,
bench, equivalence, the RTL and gate-level runs, coverage, mutants,
crossings, power and the rest pass. Every miss stands in `signoff/pending`
with its figure and cause, and `runs/022_top_hold_cells.rst` and
`runs/028_top_port_buffers_spine.rst` give the runs.

The RTL is frozen at commit fbca7e2 (`runs/011_rtl_freeze.rst`). A later
RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Tile figures come from its whole sign-off run (run 010, run 018 for the IR
drop), top figures from the top's whole sign-off run on run 022's detailed
route (taken without the route ECO stage, which crashed), both recorded in
`runs/signoff.csv`, with extracted parasitics at SS, TT and FF and 5% OCV.
The top's figures rest on the tile's Liberty views and the SRAM's
typical-only view, so they are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock at SS, tile | 0.909 ns | setup +48.3 ps SS, +161.2 ps FF | run 010 |
| core and AXI clocks at SS, top | 0.909 and 1.818 ns | setup -12.6 ps on 2 register endpoints and -23.1 ps on the output `scan_out[2]` at SS, no repair after the route (run 013: -608.8 ps) | run 022 |
| hold, tile | met at SS and FF | +17.9 ps SS, +5.6 ps FF | run 010 |
| hold, top | met at SS and FF | -42.2 ps SS, -60.6 ps FF on 340 endpoints (converter inputs, broadcast and lane relays into the tiles) (run 013: -142.7 ps SS) | run 022 |
| clock skew, tile | at most 100 ps across the hierarchy | 25.6 ps, port registers within 20.3 ps | run 010 |
| clock skew across the hierarchy | at most 100 ps | 269.0 ps at SS, 162.8 ps at FF (flat) | run 022, `make flat-timing` |
| flat timing, stall and broadcast | positive at SS and FF, no exception | stall +5.9 ps setup, -39.3 ps hold at SS; broadcast +63.5 ps setup at SS, -66.2 ps hold at FF (run 013: broadcast -328.9 ps setup) | run 022, `make flat-timing` |
| throughput | 8 symbols per cycle | 8.0 on every run | bench `+test=workload` |
| sustained workload with gaps and backpressure | bit for bit against the model | all runs pass on RTL, on the tile's final netlist and on the top's with its tiles as RTL; on run 022's final netlists of the top and all eight tiles: PASS, 8.000 symbols per cycle over 4,141 cycles (591 s compile, 113 s run) | `signoff` bench, gatesim, `make workload-gates` |
| mutants | 26 of 30, 14 of 20 in control | 100%, 100% | `signoff` mutants |
| coverage | 90% of lines and branches | 99.7% lines, 99.5% branches | `signoff` coverage |
| cells, all levels | about 240,000 | 271,643 placed without taps and fill (8 x 30,419 + 28,291) at B = 7 | runs 010, 022 |
| SRAMs | four | four | |
| starting utilization | 58% tiles, 52% top | 58.3%, 51.1% | runs 011, 022, `make check-targets` |
| outline | 5:1 | 582.768 x 114.48 um, 5.09:1 | run 022 |
| die area | tile at most 6,950 um2, top at most 68,000 um2 | 6,805 and 66,715 um2 | runs 011, 022 |
| plain channels | at most 12 um | 2.592 um plain, 3.888 um beside the pair sums | `make check-targets`, run 022 |
| SLVT share | at most 28% of cells | 18.4% tile, 12.2% top (final) | `make check-targets`, run 022 |
| phase loop | 11 steps | 11 for every tile | `make check-targets` |
| scan | every chain shifts | 4 tile chains and 16 top chains pass on the final netlists | `make scan-flush`, run 022 |
| DRC and LVS | clean | tile clean; top 118 DRC markers (88 M6 bends) and 7 shorts, 92 router violations | runs 010, 022 |
| static IR drop | under 2% per rail; tile 0.6%, top 1.3% | tile 0.54% (VDD) from the top's via-stack sites; top 1.90% from the bump array; 2.44% on VDD and 2.29% on VSS together | runs 018, 022, `make check-targets` |
| power | | tile 6.6 mW, whole macro 107.1 mW at TT with the workload | runs 010, 022 |

## What is open

- Run 028 has not yet had its whole `signoff run`. Its port buffers, grid
  repairs (the M6 pads of the mid-height stacks and the VSS rails at the
  SRAMs) and SRAM clock leaves answer misses of run 022's sign-off, and
  are measured there only at the stage that makes them.
- Run 028's detailed route, before repair, misses setup by 67.8 ps on the
  tiles' scan outputs to `scan_out` and hold by 109.8 ps on `scan_in`
  into the tiles, at SS on extracted wires. The route ECO stage repairs
  these.
- Top hold. The converter's input registers count from the mean clock
  arrival and sit about 20 ps after it, so each input needs about 90 ps
  of hold buffering at FF; the broadcast and the center lane relays into
  the tiles miss hold at FF too (run 022: 340 endpoints, -60.6 ps).
- Pair channel 1 holds 169 of run 028's 170 router violations (75 of run
  022's 92) and run 022's LVS shorts. Its 5.4 um bins between 65 and
  92 um of height are 91% to 96% full of the pair sum's gates and repair
  buffers.
- Clock skew across the hierarchy (269.0 ps at SS in the flat run), port
  register skew (67.5 ps against 45.5 ps) and clock slew at TT on the
  broadcast registers (98.6 ps against 60 ps).
- Top IR drop: 1.90% against the top's 1.3%. Sign-off counts each SRAM
  at 9.05 mW (6.05 mW from its typical-only view plus the 3 mW that the
  limits add), where the specification assumes 3 mW per SRAM.
- The top's Liberty views match flat timing on every input within 0.4 ps,
  but their early clock-to-output is up to 19 ps late at SS, so `make
  liberty-check` fails. The views hold one clock-to-output arc for each
  edge, which OpenSTA's `write_timing_model` takes from the late path, and
  the early clock path to the output registers is 19 ps shorter than the
  late one in flat timing even without derates (run 022).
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
inputs, the model's tests, and the four-state reset simulation with its
bad input.

`make signoff` builds both levels from their sources to GDS, runs `signoff
run` on each and then the project's own checks: `make scan-flush` (a shift
through every scan chain of the final netlists), `make flat-timing` (both
levels flat in OpenSTA at SS and FF in both modes), `make check-targets`
(the targets that the command does not measure) and `make reset-sim`. It
takes about two hours. `make handoff` collects the hand-off views (GDS,
LEF, Liberty at SS and FF, netlist, SPEF, SDC) in `build/handoff`. `build/`
holds every result and can be a link to a cache folder.
