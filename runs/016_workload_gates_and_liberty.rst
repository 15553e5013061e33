Workload on the final netlists, its power, and the hand-off Liberty
===================================================================

This run takes the run-013 layouts of both levels as they are. It runs the
sustained workload on the final netlists of the top and the tile, computes
the macro's power from that simulation's own activity, and compares the
top's hand-off Liberty with flat timing of the same layout. No design file
changed.

Workload on the final netlists
------------------------------

``make workload-gates`` (``tests/workload_gates/run.sh``) builds the bench
with ``build/rxdsp/final.v`` and ``build/lane_tile/final.v`` in all eight
places, in Verilator 5.046 on 4 threads. The cells are the zero-delay models
of the scan shift simulation and the SRAM is ``tb/models/fakeregfile_32x46.sv``.
Every flop starts from a random value (``+verilator+rand+reset+2``, seed 1),
because the tiles have no reset. The run is the bench's ``+test=workload``
at 0.909 ns, with random input gaps and ``soft_ready`` backpressure::

    NOTE 1969 words out, 1615 cycles offered both an input word and soft_ready, 0 words lost, 31392 points judged
    FIGURE symbols_per_cycle 8.000
    FIGURE cycles 4141
    BENCH PASS

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - compile (both netlists, SAIF tracing)
     - 457 s
   * - simulation of 4,141 cycles
     - 97 s
   * - output words against the model
     - 1,969 of 1,969 equal
   * - symbols per cycle at full rate
     - 8.000
   * - verdict
     - PASS

Several traps of Verilator 5.046 had to be worked around before the SAIF held
the whole design. Tracing the bench stops the compiler with an internal
error (``V3Localize.cpp:210: AstVarRef not under function`` at the bench's
forked ``axi_reset_then_read``), so the bench is left out of the trace.
Netlist names that begin with an underscore are skipped unless
``--trace-underscore`` is given, which first left a SAIF of little more than
the flops (12 MB). With them traced, the top still vanished (854,896 of
968,534 pins annotated), because it is inlined at the bench line that
places ``dut`` and takes that line's setting. ``run.sh`` keeps that one line
in the trace, found by its text in the bench. With that line traced,
``-fno-dfg``, which the scan simulation uses for speed, brings the internal
error back, so it is not used here.

``make workload-bad`` inverts ``soft_out[0]`` in the tile netlist (one
``INVx1`` made a ``BUFx2``), and the bench fails on the first word::

    MISMATCH test=workload word=0 segment=1 segment_word=0 lane=0 expected=24e20050 got=24e20051

Power from the workload's activity
----------------------------------

``make workload-power`` (``tests/workload_gates/power.sh``) reads both final
netlists flat in OpenSTA at TT, with each level's ``final_tt.spef`` (the
tile's read once per instance with ``-path``), ``flow/rxdsp_func.sdc`` and
the SAIF with ``read_saif -scope rxdsp_tb/dut``. The run fails when fewer
than 95% of the pins are annotated, the share that the sign-off power check
asks for. All 968,534 pins were annotated, clock pins included. The window
is the whole run (3.77 us), resets and the start-up traffic included, as in
sign-off. Given a scope that names nothing, the run fails with ``the SAIF
annotates 0.0% of the pins``. OpenSTA's default activity would have given
533.6 mW there.

The sign-off ``power`` check (``signoff help layout``, ``signoff help
function``) takes its activity from the bench's run named ``workload``,
simulated in Verilator on the top's final netlist. In run 013 the tiles of
that simulation were RTL, and each tile instance counted the power of the
tile's own sign-off run (6.60 mW, run 010). It runs at TT on its own
extraction. The limits add 3 mW to each SRAM
(``macro_mw`` in ``signoff/rxdsp.limits.toml``), on top of the 6.05 mW that
the SRAM's typical-only Liberty gives.

.. list-table::
   :header-rows: 1

   * - Part
     - Sign-off, run 013 (mW)
     - Flat with the workload SAIF, run 016 (mW)
   * - top cells
     - 19.9
     - 20.0
   * - eight tiles
     - 52.8 (8 x 6.60 from run 010)
     - 52.9
   * - four SRAMs, Liberty
     - 24.2
     - 24.2
   * - four SRAMs, 3 mW each added
     - 12.0
     - not added by the script
   * - total
     - 108.9
     - 97.1, or 109.1 with the 12 mW added

The flat run splits its 97.1 mW into 23.2 mW sequential, 28.1 mW
combinational, 21.6 mW clock and 24.2 mW in the SRAMs. The two methods agree
within 0.2 mW once the same SRAM allowance is added. Both figures rest on the
SRAM's typical-only view and the tile's views, so they are estimates.

Hand-off Liberty against flat timing
------------------------------------

``make liberty-check`` (``flow/liberty_check.sh``) times 23 ports at SS and
FF twice with the same constraints (``flow/liberty_check.sdc``): once on the
flat netlists with both levels' SPEF, once on ``rxdsp_ss.lib`` or
``rxdsp_ff.lib`` placed in a shell. Clocks are ideal at the ports, inputs
get a 10 ps slew and no driving cell, outputs 5 fF, and there is no derate
or uncertainty. Setup and hold of an input and the early and late
clock-to-output of an output are compared. The check fails when they differ
by more than 8 ps, the hold uncertainty, because a view that is off by more
can hide a hold miss at the chip top. Each flat session took 70 s.
``make liberty-check-bad`` passes two ports that agree (``stokes_valid``,
``rst_n``) and then fails each bad input on its own line::

    ss fail stokes_valid setup liberty -244.1 flat -279.2 difference 35.1 (u_ingress.port_lost_reg/D)
    ss fail rst_n hold found on one side only
    ss fail liberty missing input build/liberty_check_bad/missing_ss.lib

The check fails on the run-013 views. The largest difference of each group
is given below (view minus flat, in ps), and every figure beyond 8 ps
fails.

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - SS
     - FF
   * - ``stokes_*``, ``soft_ready``, ``rst_n``
     - setup / hold
     - +6.1 / -6.4
     - +2.5 / -2.8
   * - ``s_axi_*`` inputs
     - setup / hold
     - +27.2 / -28.8
     - +11.4 / -11.7
   * - ``aresetn``
     - setup / hold
     - +57.0 / -56.6
     - +22.1 / -22.4
   * - all outputs
     - clock-to-output, late
     - -6.6
     - -4.9
   * - ``stokes_ready``, ``soft_*``
     - clock-to-output, early
     - +30.3
     - +15.4
   * - ``s_axi_*`` outputs
     - clock-to-output, early
     - +18.9
     - +8.2

Inputs. ``flow/abstract.tcl`` reads ``flow/rxdsp_func.sdc`` with
``::timing_model`` set, which leaves the clock ports undriven but keeps
``set_driving_cell BUFx4_ASAP7_75t_L`` on every other input. The view thus
counts the driver's delay into each setup and hold constraint, and the chip
top will count its own driver again. At SS the driver takes 59.5 ps on the
``aresetn`` net. With the same driving cell added to the flat side,
every input agreed within 3.0 ps at SS, so the driver explains these
differences. They make the view pessimistic for setup and optimistic for
hold.

Outputs. A view holds one arc per clock edge and output, and
``write_timing_model`` fills it from the late paths, so the early
clock-to-output is lost. The view gives ``soft_data[128]`` 757.5 ps at SS
where the layout can deliver it at 727.2 ps.

The views are written one corner a session (the ``views`` stage loops over
``ss tt ff`` with one ``CORNER`` each, and ``flow/platform.tcl`` then loads
that corner's libraries only). They are not written from an SDC without
``set_driving_cell``. Dropping the data inputs' driving cell when the views
are written should remove the input differences. The early clock-to-output
needs a hold margin on the receiving side, stated in the integration notes,
since a view carries one arc.

Not checked
-----------

* One seed of the workload, at zero delay. The other bench runs were not
  run on these netlists.
* The liberty check covers 23 of the 651 ports, in functional mode only,
  and neither the TT view nor the shift mode.
* The power script adds no SRAM allowance, and the SRAM's view is typical
  only.

Commands
--------

::

    make -f Makefile -f flow/netlist_checks.mk workload-gates workload-power liberty-check
    make -f Makefile -f flow/netlist_checks.mk workload-bad liberty-check-bad

Results are in ``build/workload_gates``, ``build/workload_power``,
``build/liberty_check`` and the folders of the bad cases.
