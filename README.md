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

![Revised top after detailed routing, M6 in cyan and M7 in pink](runs/017_rxdsp_route.png)

The design is **not signed off**. The lane tile is routed to GDS and its
whole `signoff run` passes (run 010, run again as run 018 with its IR drop
measured from the sites of the top's via stacks: SIGNOFF PASS, 0.54%). The top was routed to GDS in run 013
with its first floorplan, and its whole `signoff run` gave SIGNOFF OPEN: it
missed setup by 609 ps and hold by 143 ps at SS, its static IR drop was
7.6% against 1.3%, and 28 routing violations remained at the tiles' pins.
The figures below come from that layout, and the hand-off views built from
it serve integration trials only.

The top's floorplan has since been revised (run 017): regions by hierarchy,
1,800 planned repeaters in the channels, a clock spine and a power grid
sized from a drop budget. The picture shows it after detailed routing (20
violations left). A partial sign-off of that route, taken before the
cleanup stage in a copy of the build, gives setup -187.8 ps and hold -40.3
ps at SS, 17 router violations and 1.86% of IR drop (run 017).

Run 019 took that route's misses to their causes and changed the flow: each
pair sum now sits in a band under the metric pins of its two tiles, in a
3.888 um channel, every tied pin has its own tie cell, `aclk` has a tap in
each of its two regions, the tree builder can no longer clone a tap, and
the views are written without port drivers. At global route the top has no
overflow, setup -24.3 ps (the stall to tile 7, no longer the pair sums) and
hold -51.5 ps on estimates. Its detailed route converges slowly (1,190
violations after thirteen iterations, against 60 in run 017, and it was
stopped there), because hold repair after the tree filled the west and east
regions with about 10,500 buffers, most of them on scan hops between clock
branches, and left many 5 um bins near 100% density. The top's chains now
run through one branch at a time, which leaves 3,488 hold buffers instead
of 8,624 (run 021). Its detailed route had 2,304 violations after four
iterations (run 019: 3,455, run 017: 495) when this session ended. Every miss stands in
`signoff/pending` with its figure and cause.

The RTL is frozen at commit fbca7e2 (`runs/011_rtl_freeze.rst`). A later
RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Tile figures come from its whole sign-off run (run 010), top figures from
the top's whole sign-off run (run 013), both recorded in `runs/signoff.csv`,
with extracted parasitics at SS, TT and FF and 5% OCV. The top's figures
rest on the tile's Liberty views and the SRAM's typical-only view, so
they are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock at SS, tile | 0.909 ns | setup +48.3 ps SS, +161.2 ps FF | run 010 |
| core and AXI clocks at SS, top | 0.909 and 1.818 ns | setup -608.8 ps SS, -151.2 ps TT | run 013 |
| hold, tile | met at SS and FF | +17.9 ps SS, +5.6 ps FF | run 010 |
| hold, top | met at SS and FF | -142.7 ps SS, -109.4 ps FF, mostly scan inputs | run 013 |
| clock skew, tile | at most 100 ps across the hierarchy | 25.6 ps, port registers within 20.3 ps | run 010 |
| clock skew across the hierarchy | at most 100 ps | 171.8 ps at SS (flat) | run 013, `make flat-timing` |
| flat timing, stall and broadcast | positive at SS and FF, no exception | stall +5.6 ps setup, -89.0 ps hold; broadcast -328.9 ps setup at SS | run 013, `make flat-timing` |
| throughput | 8 symbols per cycle | 8.0 on every run | bench `+test=workload` |
| sustained workload with gaps and backpressure | bit for bit against the model | all runs pass on RTL, on the tile's final netlist and on the top's with its tiles as RTL | `signoff` bench, gatesim |
| mutants | 26 of 30, 14 of 20 in control | 100%, 100% | `signoff` mutants |
| coverage | 90% of lines and branches | 99.7% lines, 99.5% branches | `signoff` coverage |
| cells, all levels | about 240,000 | 260,443 placed (8 x 28,020 + 36,283) at B = 7 | runs 010, 013 |
| SRAMs | four | four | |
| starting utilization | 58% tiles, 52% top | 58.3%, 52.0% (run 019: 50.9%) | runs 011, 019, `make check-targets` |
| outline | 5:1 | 578.016 x 114.48 um, 5.05:1 (run 019: 583.2 x 114.48 um, 5.09:1) | runs 011, 019 |
| die area | tile at most 6,950 um2, top at most 68,000 um2 | 6,805 and 66,171 um2 (run 019: 66,765 um2) | runs 011, 019 |
| plain channels | at most 12 um | 3.456 um (run 019: 2.592 um plain, 3.888 um pair) | `make check-targets`, run 019 |
| SLVT share | at most 28% of cells | 18.4% tile, 11.2% top (final) | `make check-targets` |
| phase loop | 11 steps | 11 for every tile | `make check-targets` |
| scan | every chain shifts | 4 tile chains and 16 top chains pass on the final netlists | `make scan-flush` |
| DRC and LVS | clean | tile clean; top 47 DRC markers and 2 shorts | runs 010, 013 |
| static IR drop | under 2% per rail | run 013: tile 0.28%, top 7.59% from the bump array; new grid on run 013's layout: tile 0.54% from the top's via-stack sites, top 1.81% (VDD), 2.35% together | runs 010, 013, `doc/plan.rst` |
| power | | tile 6.6 mW, whole macro 108.9 mW at TT with the workload | runs 010, 013 |

## What is open

- Top timing. Run 017's route missed setup by 188 ps on the pair sums and
  hold by 40 ps under a cloned `aclk` tap. Run 019 removes both causes and
  reaches global route at -24.3 ps of setup, but hold repair after the
  tree spends about 10,500 buffers, most of them in the west and east
  regions. Most of those misses were scan hops between registers of
  different clock branches, which lie tens of ps apart at FF. The top's
  chains now run through one branch at a time, which cuts the endpoints
  that hold repair finds after the tree from 4,728 to 1,045 and its
  buffers from 8,624 to 3,488 on the same placement (run 021, taken to
  global route with no overflow, setup -24.8 ps and hold -38.1 ps on
  estimates). That flow has not yet been routed.
- Top routing. With those buffers the west and east regions and the pair
  bands hold 5 um bins near 100%, and the detailed route of run 019
  converges slowly. The route ECO stage (`flow/route_eco.tcl`) replaces the
  cleanup stage and has run on the tile only (unchanged, byte for byte).
- Top IR drop. The new grid gives 1.81% on run 013's layout against the
  top's 1.3%. Sign-off counts each SRAM at 9.05 mW (6.05 mW from its
  typical-only view plus the 3 mW that the limits add), where the
  specification assumes 3 mW per SRAM.
- The hand-off Liberty views of run 013 count the port driver into every
  input arc (up to 57 ps at SS on `aresetn`), so `make liberty-check`
  fails. The views are now written without port drivers, but the top has
  no final database from the new flow to write them from.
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
