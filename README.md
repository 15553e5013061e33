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

![Top after the route ECO stage (run 031), M6 in cyan and M7 in pink](runs/031_rxdsp_final.png)

The design is **not signed off**. The lane tile is routed to GDS and its
whole `signoff run` passes (run 010, run again as run 018 with its IR drop
measured from the sites of the top's via stacks: SIGNOFF PASS, 0.54%).

The top's newest layout is run 031, run 030's detailed route with its
route ECO stage run again: regions by hierarchy, planned repeaters in the
channels with a planned buffer at the start of every chain, a buffer on
every input port, a clock spine at 60% of the core height with
delay-balanced branches, each SRAM on a clock leaf of its own, and hold
repair with the library's hold buffers. Run 030's ECO stage had routed 15
nets round the tiles' ends (setup -954.3 ps); its incremental global route
now ignores capacity, and the same repair leaves setup at -7.2 ps on the
stage's own extraction (7 nets still grew past 1.5 times their
capacitance, the largest to 38.6 fF).

Its whole `signoff run` (SIGNOFF OPEN, 24 checks pass) misses setup by
4.5 ps at SS on 4 endpoints and by 0.8 ps at `scan_out[2]`, hold by 1.8 ps
at FF on three inputs, and has 37 slew violations at SS (worst 0.44 ns
against 0.32 ns). The router leaves 60 violations (24 of them at legal
cuts, against the stage's own V2 keep-out beside the tiles' east edges,
33 at V2 cuts on the last M3 track beside the tiles' west edges) and LVS
one short in pair channel 2; the IR drop is 1.87% against 1.3%. Clocks,
lock, design, bench, equivalence, the RTL and gate-level runs, coverage,
mutants, crossings, DRC, power and the rest pass. In the flat run the
stall and the phase broadcast now meet setup and hold at SS and FF in both
modes, as the block's users asked (their other result, the sustained
workload on the final netlists, passes too),
but skew across the hierarchy is 136.3 ps at SS against 100 ps, and a few
other paths miss (setup -37.4 ps, hold -4.2 ps). Every miss stands in
`signoff/pending` with its figure and cause, and
`runs/031_top_eco_guides.rst` gives the diagnosis and runs 031 and 032.

The RTL is frozen at commit fbca7e2 (`runs/011_rtl_freeze.rst`). A later
RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Tile figures come from its whole sign-off run (run 010, run 018 for the IR
drop), top figures from the top's whole sign-off run on run 031's final
layout, after its route ECO stage, both recorded in `runs/signoff.csv`, with extracted parasitics at SS, TT and FF and 5% OCV.
The top's figures rest on the tile's Liberty views and the SRAM's
typical-only view, so they are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock at SS, tile | 0.909 ns | setup +48.3 ps SS, +161.2 ps FF | run 010 |
| core and AXI clocks at SS, top | 0.909 and 1.818 ns | setup -4.5 ps on 4 endpoints at SS (pair sum to half sum) and -0.8 ps on the output `scan_out[2]` (run 030: -954.3 ps on chains that its route ECO stage detoured) | run 031 |
| hold, tile | met at SS and FF | +17.9 ps SS, +5.6 ps FF | run 010 |
| hold, top | met at SS and FF | met at SS and TT, at FF but for three `stokes_data` inputs (-1.8 ps) | run 031 |
| clock skew, tile | at most 100 ps across the hierarchy | 25.6 ps, port registers within 20.3 ps | run 010 |
| clock skew across the hierarchy | at most 100 ps | 136.3 ps at SS, 91.0 ps at FF (flat; run 030: 132.6 and 89.3 ps); port registers 35.8 ps from their mean at SS against 45.5 ps, clock slew 26.2 ps against 60 ps | run 031, `make flat-timing` |
| flat timing, stall and broadcast | positive at SS and FF, no exception | stall +72.2 ps setup at SS, +5.6 ps hold at FF; broadcast +63.5 ps setup at SS, +2.9 ps hold at FF, in func and shift (run 030: broadcast -996.2 ps setup); the run as a whole fails on skew and on other paths | run 031, `make flat-timing` |
| throughput | 8 symbols per cycle | 8.0 on every run | bench `+test=workload` |
| sustained workload with gaps and backpressure | bit for bit against the model | all runs pass on RTL, on the tile's final netlist and on the top's with its tiles as RTL; on run 031's final netlists of the top and all eight tiles: PASS, 8.000 symbols per cycle over 4,141 cycles (781 s compile, 147 s run, beside other jobs) | `signoff` bench, gatesim, `make workload-gates` |
| mutants | 26 of 30, 14 of 20 in control | 100%, 100% | `signoff` mutants |
| coverage | 90% of lines and branches | 99.7% lines, 99.5% branches | `signoff` coverage |
| cells, all levels | about 240,000 | 270,864 placed without taps and fill (8 x 30,419 + 27,512) at B = 7 | runs 010, 031 |
| SRAMs | four | four | |
| starting utilization | 58% tiles, 52% top | 58.3%, 52.8% | runs 011, 030, `make check-targets` |
| outline | 5:1 | 582.768 x 114.48 um, 5.09:1 | run 030 |
| die area | tile at most 6,950 um2, top at most 68,000 um2 | 6,805 and 66,715 um2 | runs 011, 030 |
| plain channels | at most 12 um | 2.592 um plain, 3.888 um beside the pair sums | `make check-targets`, run 030 |
| SLVT share | at most 28% of cells | 18.4% tile, 13.2% top (final) | `make check-targets`, run 030 |
| phase loop | 11 steps | 11 for every tile | `make check-targets` |
| scan | every chain shifts | 4 tile chains and 16 top chains pass on the final netlists | `make scan-flush`, run 031 |
| DRC and LVS | clean | tile clean; top DRC clean beyond a stock block's classes in the deck's 142 windows, 1 LVS short, 60 router violations (run 030: 2 shorts, 18) | runs 010, 031 |
| static IR drop | under 2% per rail; tile 0.6%, top 1.3% | tile 0.54% (VDD) from the top's via-stack sites; top 1.87% from the bump array; 2.41% on VDD and 2.27% on VSS together | runs 018, 031, `make check-targets` |
| power | | tile 6.6 mW, whole macro 104.2 mW at TT with the workload | runs 010, 031 |

## What is open

- The route ECO stage repairs the nets that it changes on placement
  estimates and routes them afterwards, so sign-off on run 031 still finds
  setup -4.5 ps, hold -1.8 ps and 37 slew violations. Repair to margins
  (run 032) added 800 cells, and the stage's detailed router then stopped
  with `DRT-0218` on one net before its first pass: the global route
  without capacity had left that net's M1 and M2 guides in neighbouring
  gcells, with none in common.
- Router and LVS: 60 violations after the route ECO stage. 24 are legal
  V2 cuts 45 nm east of the tiles' east edges, flagged against the stage's
  23 nm V2 keep-out, which therefore has to go; 33 are on 6 nets whose V2
  cuts sit on the M3 track 27 nm west of the tiles' west edges; 3 are in
  pair channel 2, with the one LVS short.
- Clock skew across the hierarchy: 136.3 ps at SS in the flat run against
  100 ps (91.0 ps at FF passes; run 030: 132.6 ps). The flat run also
  finds setup -37.4 ps from `scan_in[13]` into tile 7 and hold -4.2 ps at
  FF from the center's lane relay into tile 4, which the top's sign-off,
  timing the tiles by their Liberty views, does not see.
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
