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

![Placed top level](runs/008_rxdsp_place.png)

The design is **not signed off**. Both levels are synthesized and placed
at full size. Clock trees, routing, GDS and the hand-off views are not
built yet, so no `signoff` run beyond RTL and bench checks has been made.

## Targets and results

Figures come from the runs named, on commit 5986d42 and the RTL of
fbca7e2. Timing before the clock tree uses ideal clocks with scan flops,
clock gates, 5% OCV and the specification's uncertainty. Top figures rest
on the tile's Liberty model and on the SRAM's typical-only view, so they
are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock at SS, tile | 0.909 ns | WNS +70.7 ps after placement | run 007 |
| core and AXI clocks at SS, top | 0.909 and 1.818 ns | WNS -10.8 ps after placement (7 endpoints) | run 008 |
| hold at FF, skew across the hierarchy | met, at most 100 ps | not measured, no clock tree yet | |
| port budgets, uncertainty, derates | as specified | early sign-off passes sdc, constrained, exceptions at both levels | `make ci` |
| throughput | 8 symbols per cycle | 8.000 | bench `+test=workload` |
| sustained workload with gaps and backpressure | bit for bit against the model | all ten runs pass | `signoff --only bench` |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | `signoff --only mutants` |
| coverage | 90% of lines and branches | 99.7% lines, 99.5% branches | `signoff --only coverage` |
| placed cells, all levels | about 240,000 | 251,986 (8 x 28,610 + 23,106) at B = 7 | runs 007, 008 |
| SRAMs | four | four | |
| starting utilization | 58% tiles, 52% top | 58.3%, 52.0% | runs 007, 008 |
| outline | 5:1 | 578.016 x 114.48 um, 5.05:1 | run 008 |
| plain channels | at most 12 um | 3.456 um | `flow/check_floorplan.tcl` |
| routing layers | tile M1 to M5, top M1 to M7 | as set; not routed yet | `flow/check_floorplan.tcl` |
| SLVT share | at most 28% of cells | 19.3% tile, 13.8% top | runs 007, 008 |
| global route of the top | no overflow | 106,548, of it 99,375 on M6 | run 008 |
| static IR drop | under 2% per rail | not measured | |

## What is open

- The top's global route overflows on M6 over the tiles (run 008), and its
  global placement does not converge. This must be solved before detailed
  routing. The M6 map is saturated even over tiles 0 and 7, where few buses
  pass, and the router counts about 4.8 M6 tracks per routing cell against
  8.9 in the track grid. The tile's abstract has no M6 shapes, and the power
  grid puts only 15 um2 of metal on M6, so the lost capacity is not
  explained yet.
- Clock trees, routing, GDS, the hand-off views (GDS, LEF, Liberty, netlist,
  SPEF, SDC) and a whole `signoff` run of each level are not built yet.
- The project's own scan flush and flat timing across the hierarchy are
  not written yet. They stand in `signoff/pending`. The four-state reset
  simulation (`tests/reset/run.sh`, Icarus) passes, and fails as it should
  when the reset of `soft_valid` is removed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the self-checking testbench and the SRAM model |
| `model/` | the bit-exact Python model, the case generator and its tests |
| `tests/cases/` | generated bench cases and the floorplan check's bad inputs |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the SDC of each mode |
| `signoff/` | sign-off configuration of each level, with the locked limits |
| `doc/` | specification, interface, integration notes, flow, verification plan, design review |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the `signoff` command of this machine, OpenROAD, Yosys
with read_slang, Verilator, Python 3 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts in `/opt/orfs/flow/platforms/asap7`.

## Running it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run` with lock, design, bench, coverage and mutants on the
top, the tile's flow through global placement and scan stitching, `signoff
run --early` on both levels, the floorplan and scan check with its bad
inputs, the model's tests, and the four-state reset simulation with its
bad input. `make place` builds both levels through
placement, and `make check-floorplan` holds them to the floorplan and scan
targets. `build/` holds every result and can be a link to a cache folder.
