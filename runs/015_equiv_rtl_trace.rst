Top equivalence on the run-013 layout
=====================================

The top's whole sign-off run on the run-013 layout left equiv and rtl open. Both
flagged the tiles' ``scan_in`` pins, and rtl also listed 62 registers of
the window and the phase logic. We traced both on the run-013 inputs
(``synth.v``, ``final.odb`` and the tile's views) with ``signoff run
signoff/rxdsp.toml --only equiv,rtl`` and a few variants of the
``[[inserted]]`` entry. No RTL or synthesis script was changed.

The tiles' scan pins
--------------------

The RTL ties every tile's ``scan_in`` to zero. The stitch threads each
top chain through the tile chains, so in the final netlist these pins hang
on top flops, on the top's ``scan_in`` ports and on the tile's own
``scan_out``. For example, tile 5 takes ``scan_in[0]`` from the QN of
``u_window.oldest[0][19]_reg`` and ``scan_in[3]`` from the port
``scan_in[10]``. Both checks then see 32 macro inputs that differ::

    fail macros: 32 of 2432 macro inputs differ from the synthesised netlist:
    g_tile[7].u_tile/scan_in[0], g_tile[7].u_tile/scan_in[1], ...

Listed under ``ports`` of ``[[inserted]]``, they stop the check::

    error run: [[inserted]] ports: g_tile*/scan_in* matches no port of the final netlist

``hold`` takes them as INSTANCE/PIN, however. The entry now
holds ``"g_tile*/scan_in*" = 0`` beside ``scan_en = 0``, and the checks
print ``compared only with scan_en = 0, g_tile*/scan_in* = 0``. This is
safe in functional mode. In the tile's final netlist each ``scan_in`` pin
reaches exactly one SI pin of an SDFH flop, which ``scan_en`` = 0
deselects, and the tile's own equivalence is proved with ``scan_en`` = 0.
The hold acts on the pin alone and not on its net. ``u_window.removed[188]``,
which drives tile 5's ``scan_in[0]``, also feeds the window accumulator,
and every accumulator register is still proved equal to the RTL. Shift
mode stays with ``make scan-flush``.

The 62 registers
----------------

None of the 62 registers is a functional difference. Yosys infers a memory
from each unpacked array of registers, and ``opt_mem_widen`` widens some
of them before ``memory_map`` turns them back into flops::

    Widening base width of memory u_phase.offset in module rxdsp by factor 2.
    Widening base width of memory u_phase.quadrant in module rxdsp by factor 2.
    Widening base width of memory u_phase.pick in module rxdsp by factor 2.
    Widening base width of memory u_window.oldest in module rxdsp by factor 8.

The flops then carry the name of the widened word and not of the element.
The 14 oldest lane sums come out as ``u_window.oldest[0]`` (88 bits,
elements 0 to 7) and ``u_window.oldest[1]`` (66 bits, elements 8 to 13),
and both polarizations of the unwrap share ``u_phase.offset[0]`` and
``u_phase.quadrant[0]``. Traced through the D pins of ``synth.v``:

.. list-table::
   :header-rows: 1

   * - Netlist flop
     - Its D input
     - RTL register
   * - ``u_window.oldest[0][19]_reg``
     - ``g_sram[0]`` read data bit 19
     - ``oldest[1][8]``
   * - ``u_window.oldest[1][3]_reg``
     - ``g_sram[2]`` read data bit 3
     - ``oldest[8][3]``
   * - ``u_phase.offset[0][4]_reg``
     - ``u_phase.pick[0][4]_reg``
     - ``offset[1][1]``

Of the 18 registers that differ, ``oldest[1][0..10]``, ``offset[0]`` and
``quadrant[0]`` are paired by name with the wrong RTL register. Eleven flops
(``oldest[0][11..21]``) and 16 RTL registers (``oldest[8]``,
``offset[1]``, ``quadrant[1]``) are left without a partner. The 44 that
could not be paired lie in their fan-out: the accumulators of sums 1 and
8 (``window_sum[15..29]`` and ``window_sum[120..134]``) and the Y half of
``trig`` (bits 16 and 24 are constant and were removed). The other five
that differ, ``read_data[20:16]``, are the status word's ``phase_y``
field, which is also fed from ``quadrant[1]`` and ``offset[1]``.

On this netlist the check pairs these renamed flops correctly only when no
other point fails. We held the scan pins in steps on the same netlist:

.. list-table::
   :header-rows: 1

   * - Tile ``scan_in`` pins held
     - Macro inputs that differ
     - Registers that differ (rtl)
   * - none (as in run 013)
     - 32
     - 62 of 6644
   * - the two fed by ``u_window.oldest`` flops (tiles 4 and 5)
     - 30
     - 62 of 6644
   * - all but ``g_tile[7].u_tile/scan_in[1]``, fed by the tile's own ``scan_out[0]``
     - 1
     - 62 of 6644
   * - all
     - 0
     - 0 of 6647

A single differing pin, with no register behind it, is enough to bring
back all 62. With every pin held, all registers pair and are proved. The
tile's own netlist has widened memories too (``u_hold.stage`` by 8 and the
MIMO sums by 2), and its rtl check, in which nothing else fails, passed
in run 010. Note that a real difference found by rtl later will bring
these 62 registers back beside it.

Keeping the names in synthesis
------------------------------

Synthesis of both levels with the unchanged script reproduces the run-013
netlists bit for bit. With ``memory -nowiden`` after ``flatten`` in
``flow/synth.tcl``, the top's flops keep the element names
(``u_window.oldest[0]`` to ``[13]``, ``u_phase.offset[0]`` and ``[1]``).
We did not adopt it, because the tile's netlist changes as well and the
tile is signed off on its current netlist. Cell counts are the totals of
Yosys ``stat``, macros included:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Top flops
     - Top cells
     - Tile flops
     - Tile cells
   * - as in run 013
     - 6,651
     - 19,869
     - 2,438
     - 28,270
   * - ``memory -nowiden``
     - 6,651
     - 19,728
     - 2,448
     - 28,159

The tile gains ten flops, and ten flops carry no name at all (``_53118_``
and on), which would make the tile's own pairing worse. The change would also
rerun every stage of both levels.

Results
-------

Both checks on the run-013 inputs, before and after the hold:

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - equiv
     - 6651 registers proved, 32 of 2432 macro inputs differ
     - 6651 registers and 2432 macro inputs proved, pass
   * - rtl
     - 62 of 6644 registers and 32 macro inputs differ, 1 undecided
     - 6647 registers and 2432 macro inputs proved, pass

No bench case was added, since no functional difference was found. The
bench and the whole sign-off run were not rerun, because neither the RTL
nor the netlists changed. The rows ``rxdsp:equiv`` and ``rxdsp:rtl`` of
``signoff/pending`` no longer cover a failure, and the check now reports
that they must be removed.
