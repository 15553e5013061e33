Top: scan chains by clock branch
================================

Run 019 found that most of the hold misses after the top's clock tree were
scan hops between registers of different clock branches. This run takes
the same floorplan and global placement (both databases are identical to
run 019's, byte for byte, at 8 threads) and stitches the top's chains one
clock branch at a time (``flow/rxdsp.scan.tcl``), then goes on to global
route. The chain lengths are the same as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019
     - Run 021
   * - failing hold endpoints at FF after the tree, before repair
     - 4,728 (-85.4 ps)
     - 1,045 (-86.7 ps)
   * - hold buffers inserted after the tree
     - 8,624 (25% cap)
     - 3,488
   * - cells named by hold repair in the global-route database
     - 10,528
     - 3,987
   * - placed cells without taps, global route
     - 37,402
     - 30,827
   * - setup at global route (estimates)
     - -24.3 ps
     - -24.8 ps
   * - hold at global route (estimates)
     - -51.5 ps
     - -38.1 ps
   * - 5.4 um bins over 95% density
     - 96
     - 54
   * - overflow
     - 0
     - 0
   * - 5.4 um bins over 85% density (west, center, east, pair channels)
     - 167 (65, 40, 30, 32)
     - 128 (49, 32, 15, 32)

The worst hold endpoint after the tree is still a converter input
(``u_ingress.port_data[139]_reg/D``, -86.7 ps), and the middle of the west
region and the pair bands still hold bins near 100%. The west and east
regions gave up 1.728 um each to the pair channels in run 019, which the
next floorplan should take back from elsewhere. This run was not routed.

Its detailed route (14 threads) was started from that global route and is
cut off by the end of this session. It converged faster than run 019's
but far slower than run 017's:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Run 017
     - Run 019
     - Run 021
   * - 0
     - 11,900
     - 20,229
     - 16,912
   * - 1
     - 3,621
     - 9,615
     - 7,065
   * - 2
     - 3,317
     - 8,644
     - 7,022
   * - 3
     - 495
     - 3,455
     - 2,304

The dense bins of the west region and the pair bands are the next thing
to take apart before the top is routed again.
