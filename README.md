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

![Top after its seventh route ECO round (run 045), M6 in cyan and M7 in pink](runs/045_rxdsp_final.png)

The design is **not signed off**. The lane tile is routed to GDS and its
whole `signoff run` passes (run 043, with the figures of run 010 and its
IR drop of 0.54% measured from the sites of the top's via stacks).

The flow times the paths between `clk` and `aclk` with 57 ps of setup
uncertainty (the specification's 27 ps plus the 30 ps of pin skew that
the interface allows), bounds the window's logic to the side of the SRAM
column that the SRAMs' pins face, and routes every signal net of the top
again in its first route ECO round. Run 043 builds both levels on that
flow through five route ECO rounds
(`runs/043_top_rebuild_window_region.rst`); runs 044 and 045 carry its
top through a sixth and a seventh round
(`runs/044_top_eco_sixth_round.rst`, `runs/045_top_eco_seventh_round.rst`).
Its tile passes its whole sign-off. The top's whole sign-off of run 045
gives **SIGNOFF FAIL** with three checks open besides the IR drop, all at
one place but one pin:

- one pin over the 320 ps slew limit at SS, `repeater_1017/A` at
  323.1 ps;
- 13 routing violations and one LVS short (VDD to three nets), 12 of them
  on M3 at the strap via stacks of pair channel 1 (x 214.06 to 214.36 um):
  the detailed route puts signal wires on the M3 tracks beside the via
  stacks' 90 nm pads, at 9 nm from the VSS pads or 3 nm into the VDD pads,
  where one legal track lies between the two columns; one V4 cut spacing
  to a tile's edge obstruction (run 044: 31 violations and 6 shorts);
- the IR drop, 1.87% against 1.3%, as in run 039 (see What is open).

DRC passes again (run 044: 6 M4 markers), and the check reported its
pending row, which had nothing left to excuse; the row is gone. Setup and
hold meet at every corner in both modes: setup at SS in func mode
+12.5 ps (`u_lane_sum.lane_sum[40]_reg` into `u_window.window_sum[55]_reg`),
+138.4 ps at TT, +168.7 ps at FF; hold +10.0 ps worst at FF. Equivalence,
gate simulation, crossings and the other checks pass. The flat run passes
at SS and FF in both modes: the seventh round puts the east half of the
stall broadcast behind a new inverter beside its register, and the stall
path into tile 7 went from -24.9 ps to +254.3 ps at SS; clock skew across
the hierarchy 87.1 ps against 100 ps.

The top's last sign-off with only the IR drop open is run 039's, on the
flow before those changes, with 40 ps of setup uncertainty between the
clocks (`runs/039_top_eco_fifth_round.rst`). The figures of the top in the
table below are run 045's unless the row names another run. The top's
figures rest on the tile's Liberty views and the SRAM's typical-only
view, so they are estimates.

The RTL is frozen at commit fbca7e2 (`runs/011_rtl_freeze.rst`). A later
RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Tile figures come from its whole sign-off run (run 043, the same as run
010's), top figures from the top's whole sign-off run on run 045's final
layout, both recorded in `runs/signoff.csv`, with extracted parasitics at
SS, TT and FF and 5% OCV.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock at SS, tile | 0.909 ns | setup +48.3 ps SS, +161.2 ps FF | run 010 |
| core and AXI clocks at SS, top | 0.909 and 1.818 ns | with 57 ps of setup uncertainty between the clocks: setup +12.5 ps at SS in func mode (`u_lane_sum.lane_sum[40]_reg` into `u_window.window_sum[55]_reg`), +138.4 ps at TT, +168.7 ps at FF, shift met; run 044: +4.7 ps at SS on the stall path into tile 7 | run 045 |
| paths between `clk` and `aclk`, top | setup with 27 ps of uncertainty plus the 30 ps of pin skew allowed (57 ps), hold with 40 ps | func at SS: setup +55.2 ps from `aclk` to `clk` (into `u_phase.pick[0][2]_reg`) and +66.1 ps from `clk` to `aclk` (into `u_regs.u_axi_port.write_value[8]_reg/SI`); hold at FF +11.4 and +11.8 ps; shift: setup over 5.3 ns, hold met | run 045, `make flat-timing` |
| hold, tile | met at SS and FF | +17.9 ps SS, +5.6 ps FF | run 010 |
| hold, top | met at SS and FF | met at SS, TT and FF in both modes, +10.0 ps worst at FF | run 045 |
| clock skew, tile | at most 100 ps across the hierarchy | 25.6 ps, port registers within 20.3 ps | run 010 |
| clock skew across the hierarchy | at most 100 ps | 87.1 ps at SS, 71.7 ps at FF; aclk 24.4 and 36.5 ps; run 043: 106.3 ps at SS (the top's pair 0 registers at 451.5 ps against tile 3's at up to 557.9 ps) | run 045, `make flat-timing` |
| flat timing, stall and broadcast | positive at SS and FF, no exception | stall +254.3 ps setup at SS (worst into tile 3's `run_reg`; run 044: -24.9 ps into tile 7's), +5.5 ps hold at FF; broadcast +63.5 ps setup at SS, +10.1 ps hold at FF; the run passes at SS and FF in both modes (setup WNS +4.8 ps at SS, hold +4.9 ps at FF) | run 045, `make flat-timing` |
| throughput | 8 symbols per cycle | 8.0 on every run | bench `+test=workload` |
| sustained workload with gaps and backpressure | bit for bit against the model | all runs pass on RTL, on the tile's final netlist and on the top's with its tiles as RTL; on run 039's final netlists of the top and all eight tiles: PASS, 8.000 symbols per cycle over 4,141 cycles (767 s compile, 119 s run, beside other jobs) | `signoff` bench, gatesim, `make workload-gates` |
| mutants | 26 of 30, 14 of 20 in control | 100%, 100% | `signoff` mutants |
| coverage | 90% of lines and branches | 99.7% lines, 99.5% branches | `signoff` coverage |
| cells, all levels | about 240,000 | 243,865 by sign-off's count over both levels (top 27,660 placed without taps, 19,705 of them logic) at B = 7 | runs 010, 039 |
| SRAMs | four | four | |
| starting utilization | 58% tiles, 52% top | 58.3%, 52.8% | runs 011, 030, `make check-targets` |
| outline | 5:1 | 582.768 x 114.48 um, 5.09:1 | run 030 |
| die area | tile at most 6,950 um2, top at most 68,000 um2 | 6,805 and 66,715 um2 | runs 011, 030 |
| plain channels | at most 12 um | 2.592 um plain, 3.888 um beside the pair sums | `make check-targets`, run 030 |
| SLVT share | at most 28% of cells | 18.4% tile, 13.6% top (final) | `make check-targets`, run 045 |
| phase loop | 11 steps | 11 for every tile | `make check-targets` |
| scan | every chain shifts | 4 tile chains and 16 top chains pass on the final netlists | `make scan-flush`, run 045 |
| DRC and LVS | clean | tile clean; top: DRC passes (the deck's 142 windows); 13 router-rule violations and one LVS short at pair channel 1's strap via stacks (run 044: 6 DRC markers, 31 violations, 6 shorts); run 039 was clean | runs 010, 045 |
| static IR drop | under 2% per rail; tile 0.6%, top 1.3% | tile 0.54% (VDD) from the top's via-stack sites; top 1.869% (VDD) and 1.872% (VSS) from the bump array; 2.408% on VDD and 2.254% on VSS together | runs 018, 043 to 045, `make check-targets` |
| power | | tile 6.6 mW, whole macro 104.3 mW at TT with the workload (run 045; run 039: 104.2 mW); the flat run with the activity of the workload on the final netlists, every pin annotated, gives 104.3 mW with the 3 mW per SRAM that sign-off adds | runs 010, 045; flat run 039, `make workload-power` |
| hand-off Liberty against flat timing | within 8 ps on 23 ports (the project's check) | passes; every difference within 7.3 ps, read from the early views for the outputs' min arcs | run 045, `make liberty-check` |

## What is open

- The top of run 045 (SIGNOFF FAIL): one pin over the slew limit
  (`repeater_1017/A`, 323.1 ps against 320 ps), and 13 routing
  violations with one LVS short at the strap via stacks of pair channel 1.
  The M3 tracks there lie at a 36 nm pitch; the VSS stacks' 90 nm M3 pads
  end 9 nm from the track at 214.173 um and the VDD pads reach 3 nm past
  the track at 214.353 um, which leaves one legal track (214.209 um)
  between the columns. The detailed route puts signal wires on the two
  tracks beside it, under which the channel holds pair 1's pair-sum
  registers one a row. The sixth round's keep-out over the whole VDD
  column sent the nets to the track beside the VSS column (run 044: 31
  violations). M3 keep-outs on exactly the tracks at 214.173, 214.245 and
  214.353 um, with the nets on them routed again, and a slew step for
  that pin would make an eighth round; it has not been written or run.
- The route ECO rounds' own changes on this layout: the sixth round's
  changes all acted (`runs/044_top_eco_sixth_round.rst`), and the
  seventh round's two (`runs/045_top_eco_seventh_round.rst`); the third
  round's removal of one delay buffer in the clock chains of tiles 3, 4
  and 5 acted; its cross-tile BUFx12f step, the fourth round's tile 3 chain
  change and the fifth round's net split found nothing to change, and
  the rest of those rounds (repair, clock balance, slew steps, 32
  detailed route iterations) ran. The scripts stay in the build, since
  their rounds run through them.
- Top IR drop: 1.87% against the top's 1.3%, and 2.41% and 2.27% with the
  tile's drop against 2% per rail (`make check-targets`). Sign-off counts
  each SRAM at 9.05 mW (6.05 mW from its typical-only view plus the 3 mW
  that the locked limits add), where the specification assumes 3 mW per
  SRAM. On run 039's layout, the ir check alone from scratch
  configurations gives 1.29% on VDD and 1.36% on VSS with each SRAM at its
  view's 6.05 mW, and 1.23% and 1.35% with each SRAM at 3 mW. At 3 mW the
  tiles hold the worst point (8.6 to 9.4 mV on VSS on all eight), so the
  grid of run 039 misses 1.3% on VSS by 0.3 mV even at the
  specification's figure. The grid now has two filled via stacks on the
  mid-height VSS strap over each tile strap (commit e25cdf3): on run 039's
  layout with the grid rebuilt so, the ir check alone gives 1.23% on VDD
  and 1.13% on VSS at 3 mW per SRAM, within 1.3%, and sums of 1.77% and
  1.51% with the tile's drop; sign-off's 9.05 mW still gives 1.87%. Run
  043 routes that grid: its sign-off gives 1.869% on VDD and 1.872% on VSS
  at 9.05 mW per SRAM; the ir check at 3 mW per SRAM has not run on it.
  Keeping every via stack over the tiles gives 1.06% and 1.15% at 3 mW per
  SRAM on run 039's layout with its grid rebuilt so, and still 1.87% at
  sign-off's 9.05 mW, where the SRAM column holds the worst point. Moving the bump
  array to put a column over the SRAMs did not help (1.76% and 1.88%),
  nor did wider SRAM straps (1.67% and 1.71% at 9.05 mW).
  The attempts are in `runs/039_top_eco_fifth_round.rst` and
  `runs/040_top_rebuild.rst`.
- On run 039's layout the flat run passed, but it also timed paths that the top's sign-off,
  timing the tiles by their Liberty views, passes and the flat check does
  not judge: at SS in func mode, setup -26.8, -18.8 and -3.0 ps from the
  inputs `scan_in[13]`, `scan_in[3]` and `scan_in[6]` into tiles 7, 1 and
  3 (they end at the SI pins of the tiles' first scan registers, through
  the tiles' hold buffers, under the 450 ps input budget; func mode holds
  `scan_en` at 0, so those pins are not selected there, and in shift mode
  the same paths pass with over 5 ns to spare), and at SS in shift mode, hold -0.8, -0.7 and -0.5 ps from the inputs
  `s_axi_rready` and `s_axi_awaddr[4]` into the AXI port's registers.
- The tile's Liberty views, by which the top is placed, repaired and
  signed off, have one clock-to-output arc per edge from the latest
  arrival, as the top's own views had before their early copies; the
  flat run is what times the top against the tiles' earliest outputs.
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
top, both levels' flow through global placement and scan stitching with
the strict report on each, `signoff run --early` on both levels, the
floorplan and scan check on both stitched databases, the bad inputs of
both checks, the model's tests, the four-state reset simulation with its
bad input, the second route ECO round's guide check on a net with split
guides (`make eco-guides-bad`) and the third round's slew report parser on
a good and two bad reports (`make eco-slew-bad`).

`make signoff` builds both levels from their sources to GDS, runs `signoff
run` on each and then the project's own checks: `make scan-flush` (a shift
through every scan chain of the final netlists), `make flat-timing` (both
levels flat in OpenSTA at SS and FF in both modes), `make check-targets`
(the targets that the command does not measure) and `make reset-sim`. Run 043 is a build from an empty `build/` to its end, in two sittings
(the first route ECO round's stage stamp carried over by hand to a commit
that changes only its DRT-1231 retry, which that round never took). In run 043, at 12
threads, the top's detailed route took 67 minutes and its first route ECO
round, which routes every signal net again, 79 minutes; its second to
fifth rounds 90, 105, 82 and 76 minutes (run 044's sixth round 141
minutes, run 045's seventh 102 minutes), the finish stage to the early
views 3 minutes and the top's sign-off 25 minutes; in run 040 the
tile took 17 minutes to its views and the top's floorplan to global route
16 minutes, and the later route ECO rounds took 74 minutes, 97 minutes,
51 minutes and 48 minutes in runs 035, 036, 037 and 039. Every tile stage gave
the same database at 12 threads as before at other counts, and two
builds of the top at 12 and 3 threads agreed through global route; the
top's detailed route and ECO rounds have not been built twice. `make handoff` collects the hand-off views (GDS,
LEF, Liberty at SS and FF with an early copy of each for min analysis,
netlist, SPEF, SDC) in `build/handoff`. `build/`
holds every result and can be a link to a cache folder.
