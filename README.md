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

![Top after the route ECO stage (run 028), M6 in cyan and M7 in pink](runs/028_rxdsp_final.png)

The design is **not signed off**. The lane tile is routed to GDS and its
whole `signoff run` passes (run 010, run again as run 018 with its IR drop
measured from the sites of the top's via stacks: SIGNOFF PASS, 0.54%).

The top's newest layout is run 028: regions by hierarchy, planned
repeaters in the channels, a buffer on every input port, a clock spine at
60% of the core height with delay-balanced branches, each SRAM on a clock
leaf of its own, and hold repair with the library's hold buffers. The
route ECO stage, which crashed on every earlier top because it extracted
the route in its own session before routing again (run 027), now repairs
the route to the end. Its whole `signoff run` (SIGNOFF OPEN) meets hold at
every corner in both modes and has 30 router violations and one LVS
short (run 022: hold -60.6 ps at FF, 92 and 7). But the nets that the ECO
stage routed again through the congested pair channel 1 took long
detours, and setup misses by 206.0 ps at SS on that channel's pair sums,
with 274 slew violations and 262.8 ps of clock slew behind them. Port
register skew is 48.7 ps against 45.5 ps and the IR drop 1.84% against
1.3%. Lock, design, bench, equivalence, the RTL and gate-level runs,
coverage, crossings, power and the rest pass. In the flat run the skew
across the hierarchy fell from 269.0 to 156.5 ps and hold is met at SS,
but the stall and the broadcast now miss setup by about 100 ps. Every
miss stands in `signoff/pending` with its figure and cause, and
`runs/028_top_port_buffers_spine.rst` gives the whole run.

The RTL is frozen at commit fbca7e2 (`runs/011_rtl_freeze.rst`). A later
RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Tile figures come from its whole sign-off run (run 010, run 018 for the IR
drop), top figures from the top's whole sign-off run on run 028's final
layout, after its route ECO stage, both recorded in `runs/signoff.csv`, with extracted parasitics at SS, TT and FF and 5% OCV.
The top's figures rest on the tile's Liberty views and the SRAM's
typical-only view, so they are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock at SS, tile | 0.909 ns | setup +48.3 ps SS, +161.2 ps FF | run 010 |
| core and AXI clocks at SS, top | 0.909 and 1.818 ns | setup -206.0 ps on 43 endpoints (pair channel 1's pair sums, rerouted around the channel) and -28.9 ps on the output `scan_out[12]` at SS (run 022: -12.6 ps without repair after the route) | run 028 |
| hold, tile | met at SS and FF | +17.9 ps SS, +5.6 ps FF | run 010 |
| hold, top | met at SS and FF | met at SS, TT and FF in both modes (run 022: -60.6 ps FF on 340 endpoints) | run 028 |
| clock skew, tile | at most 100 ps across the hierarchy | 25.6 ps, port registers within 20.3 ps | run 010 |
| clock skew across the hierarchy | at most 100 ps | 156.5 ps at SS, 116.3 ps at FF (flat; run 022: 269.0 and 162.8 ps); port registers 48.7 ps from their mean at SS against 45.5 ps | run 028, `make flat-timing` |
| flat timing, stall and broadcast | positive at SS and FF, no exception | stall -101.3 ps setup, +31.2 ps hold at SS; broadcast -106.7 ps setup at SS, +4.7 ps hold at FF (run 022: +5.9 and +63.5 ps setup, -39.3 and -66.2 ps hold) | run 028, `make flat-timing` |
| throughput | 8 symbols per cycle | 8.0 on every run | bench `+test=workload` |
| sustained workload with gaps and backpressure | bit for bit against the model | all runs pass on RTL, on the tile's final netlist and on the top's with its tiles as RTL; on run 028's final netlists of the top and all eight tiles: PASS, 8.000 symbols per cycle over 4,141 cycles (623 s compile) | `signoff` bench, gatesim, `make workload-gates` |
| mutants | 26 of 30, 14 of 20 in control | 100%, 100% | `signoff` mutants |
| coverage | 90% of lines and branches | 99.7% lines, 99.5% branches | `signoff` coverage |
| cells, all levels | about 240,000 | 271,363 placed without taps and fill (8 x 30,419 + 28,011) at B = 7 | runs 010, 028 |
| SRAMs | four | four | |
| starting utilization | 58% tiles, 52% top | 58.3%, 51.4% | runs 011, 028, `make check-targets` |
| outline | 5:1 | 582.768 x 114.48 um, 5.09:1 | run 028 |
| die area | tile at most 6,950 um2, top at most 68,000 um2 | 6,805 and 66,715 um2 | runs 011, 028 |
| plain channels | at most 12 um | 2.592 um plain, 3.888 um beside the pair sums | `make check-targets`, run 028 |
| SLVT share | at most 28% of cells | 18.4% tile, 12.2% top (final) | `make check-targets`, run 028 |
| phase loop | 11 steps | 11 for every tile | `make check-targets` |
| scan | every chain shifts | 4 tile chains and 16 top chains pass on the final netlists | `make scan-flush`, run 028 |
| DRC and LVS | clean | tile clean; top DRC clean beyond a stock block's classes in the deck's 142 windows, 1 LVS short, 30 router violations (run 022: 118 DRC markers, 7 shorts, 92) | runs 010, 028 |
| static IR drop | under 2% per rail; tile 0.6%, top 1.3% | tile 0.54% (VDD) from the top's via-stack sites; top 1.84% from the bump array; 2.38% on VDD and 2.23% on VSS together | runs 018, 028, `make check-targets` |
| power | | tile 6.6 mW, whole macro 104.6 mW at TT with the workload (run 022: 107.1 mW) | runs 010, 028 |

## What is open

- Pair channel 1 (between tiles 2 and 3). Its 5.4 um bins between 65 and
  92 um of height are 91% to 96% full of the pair sum's gates and repair
  buffers, and 169 of run 028's 170 router violations lay there. The route
  ECO stage cleared most of them, but the nets that it routed again took
  long detours: setup misses by 206.0 ps at SS on the channel's pair sums,
  the slew, capacitance and clock slew misses sit on the same nets, and
  the flat run's stall and broadcast miss setup by about 100 ps. The pair
  sum of channel 1 sits lower and denser than its band calls for, which
  is the next thing to trace.
- Six `scan_in` ports reach their tile's pin with no buffer, because
  timing repair removed the port buffers that the floorplan gave them
  (sign-off's electrical check). The port buffers need to be held against
  removal.
- Port register skew: 48.7 ps against 45.5 ps (run 022: 67.5 ps). The
  converter's input registers arrive last.
- Clock skew across the hierarchy: 156.5 ps at SS in the flat run against
  100 ps (run 022: 269.0 ps).
- Top IR drop: 1.84% against the top's 1.3%. Sign-off counts each SRAM at
  9.05 mW (6.05 mW from its typical-only view plus the 3 mW that the
  limits add), where the specification assumes 3 mW per SRAM.
- The top's Liberty views match flat timing on every input within 2 ps,
  but their early clock-to-output is up to 18.4 ps late at SS, so `make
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
