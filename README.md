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

![Routed lane tile](runs/010_lane_tile_final.png)

The design is **not signed off**. The lane tile is routed to GDS and its
whole `signoff run` passes (run 010). The top is placed, its clock tree is
built and balanced by branch, and its global route is clean, but it misses
setup by 394 ps and hold by 116 ps on the routed estimates (run 012). Its
detailed route came down to 49 violations and was stopped in the 19th
iteration before it wrote a database, so the top has no GDS, hand-off
views or sign-off run yet.

The RTL is frozen at commit fbca7e2 (`runs/011_rtl_freeze.rst`). A later
RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Tile figures come from its whole sign-off run (run 010, `runs/signoff.csv`),
with extracted parasitics at SS, TT and FF and 5% OCV. Top figures are from
run 012 on global-route estimates and rest on the tile's Liberty views and
the SRAM's typical-only view, so they are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock at SS, tile | 0.909 ns | setup +48.3 ps SS, +161.2 ps FF | run 010 |
| core and AXI clocks at SS, top | 0.909 and 1.818 ns | setup -393.7 ps after global route | run 012 |
| hold, tile | met at SS and FF | +17.9 ps SS, +5.6 ps FF | run 010 |
| hold, top | met at SS and FF | -116.1 ps at SS after global route, mostly scan paths | run 012 |
| clock skew, tile | at most 100 ps across the hierarchy | 25.6 ps, port registers within 20.3 ps | run 010 |
| clock branches, top | balanced | branch means within 20 ps of 692 ps at SS; within a branch up to 140 ps | run 012 |
| flat timing, stall and broadcast | positive at SS and FF, no exception | tile alone: pass at both corners and modes; flat top not run | `make flat-timing` |
| throughput | 8 symbols per cycle | 8.0 on every run | bench `+test=workload` |
| sustained workload with gaps and backpressure | bit for bit against the model | all ten runs pass, RTL and tile gate level | `signoff` bench, gatesim |
| mutants | 26 of 30, 14 of 20 in control | 100%, 100% | `signoff` mutants |
| coverage | 90% of lines and branches | 99.7% lines, 99.5% branches | `signoff` coverage |
| cells, all levels | about 240,000 | 251,986 placed (8 x 28,610 + 23,106) at B = 7, run 008 | runs 007, 008 |
| SRAMs | four | four | |
| starting utilization | 58% tiles, 52% top | 58.3%, 52.0% | run 011, `make check-targets` |
| outline | 5:1 | 578.016 x 114.48 um, 5.05:1 | run 011 |
| plain channels | at most 12 um | 3.456 um | `make check-targets` |
| SLVT share | at most 28% of cells | 19.6% tile, 14.3% top (placed) | `make check-targets` |
| phase loop | 11 steps | 11 for every tile (placed netlists) | `make check-targets` |
| global route of the top | no overflow | 0 after the clock tree | run 012 |
| DRC and LVS, tile | clean | 0 DRC, LVS traced clean | run 010 |
| static IR drop | under 2% per rail | tile 0.28%; top not measured | run 010 |
| power, tile | | 6.6 mW at TT with the workload | run 010 |

## What is open

- Top timing. Repair buffers placed over the tiles are carried up to 98 um
  by legalization, and setup ends at -394 ps on the pair sums, lane sums,
  window sums and the broadcast to tiles 6 and 7 (run 012).
- Top hold. The registers behind one clock gate span up to 200 um and the
  tree below a gate is uneven by up to 140 ps, so port registers sit far
  from the mean arrival and scan paths between gates miss hold by up to
  219 ps. Hold repair is capped at 5% of the cells.
- The top's detailed route stalls at 49 violations (M4 shorts and spacing
  among them) and has no iteration limit. The top's GDS, hand-off views and
  whole sign-off run, the flat timing of both levels and the scan flush of
  the top follow from that database.
- The IR drop is fed at every M9 pin of the top, not at bump sites, because
  the configuration names none yet.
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
