Implementation runs
===================

Every run below is at full size from the real RTL, at 941.18 ps. Figures at placement are
functional mode with ideal clocks: setup at the slow corner and hold at the fast corner, with
the 5% derates and the 30 ps and 8 ps uncertainties of the constraints
(``flow/report_place.tcl``). Hold before the clock tree only screens for gross errors. The
top reads the tile through views of the placed tile, so its figures leave out every path
inside the tiles and are estimates until the tile is routed. No run has been routed, so there
is no DRC count. Cell area leaves out taps and macros.

The N = 32 runs used the RTL as it first landed. The N = 48 runs up to tile-6 and top-7 used
one snapshot of the RTL, whose file hashes hash to ``e9c2484b4762`` (``sha1sum *.sv | sha1sum``).
tile-7 used the carry-save multiply, and tile-8, top-9 and top-10 the RTL of the commit that
adds this line. Top runs up
to top-5 did not time the registers behind clock gates with a tied enable
(``top_tied_gates.rst``), so their figures are optimistic.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - GP overflow
     - DRC
     - cell area (um2)
     - cells
     - record
   * - tile-1
     - psf_tile, 60.0 um
     - N = 32
     - placed
     - -72.3
     - -3,140.1
     - -0.7
     - 0.10
     - not routed
     - 1,776
     - 12,617
     - tile_place_repair.rst
   * - tile-2
     - psf_tile, 60.5 um
     - N = 32
     - placed
     - -37.9
     - -98.9
     - -0.2
     - 0.10
     - not routed
     - 1,768
     - 12,452
     - tile_place_repair.rst
   * - tile-3
     - psf_tile, 60.5 um
     - N = 48
     - placed, 62% utilization
     - -5.5
     - -38.8
     - -0.1
     - 0.10
     - not routed
     - 2,117
     - 14,700
     - tile_size.rst
   * - tile-4
     - psf_tile, 66.0 um
     - N = 48
     - placed
     - -5.2
     - -16.4
     - -0.9
     - 0.10
     - not routed
     - 2,123
     - 14,786
     - tile_size.rst
   * - tile-5
     - psf_tile, 66.0 um
     - N = 48
     - placed
     - -6.7
     - -39.4
     - -1.3
     - 0.10
     - not routed
     - 2,124
     - 14,792
     - top_flow_constraints.rst
   * - tile-6
     - psf_tile, 66.0 um
     - N = 48
     - placed
     - -6.4
     - -22.5
     - -0.3
     - 0.10
     - not routed
     - 2,125
     - 14,799
     - this table
   * - tile-7
     - psf_tile, 66.0 um
     - N = 48, carry-save S1
     - placed
     - +1.6
     - 0
     - -0.3
     - 0.10
     - not routed
     - 1,987
     - 13,081
     - tile_multiply_rebalance.rst
   * - tile-8
     - psf_tile, 64.5 um
     - N = 48, carry-save S1
     - placed
     - +129.5
     - 0
     - -0.1
     - 0.10
     - not routed
     - 1,985
     - 13,059
     - tile_multiply_rebalance.rst
   * - top-1
     - psf_top
     - N = 32
     - global placement, stopped
     -
     -
     -
     - 0.82, diverged
     - not routed
     -
     -
     - top_place_divergence.rst
   * - top-2
     - psf_top
     - N = 32
     - detailed placement failed
     -
     -
     -
     - 0.144
     - not routed
     -
     -
     - top_place_divergence.rst, top_flow_constraints.rst
   * - top-3
     - psf_top
     - N = 48
     - detailed placement failed
     -
     -
     -
     - 0.132
     - not routed
     -
     -
     - top_place_divergence.rst
   * - top-4
     - psf_top
     - N = 48
     - placed
     - -52.8
     - -86.7
     - -134.1
     - 0.132
     - not routed
     - 4,019
     - 26,478
     - tile_views_clock_arcs.rst
   * - top-5
     - psf_top
     - N = 48
     - placed
     - -42.7
     - -74.9
     - -12.4
     - 0.191
     - not routed
     - 4,031
     - 26,407
     - top_tied_gates.rst
   * - top-6
     - psf_top
     - N = 48
     - placed
     - -40.3
     - -40.3
     - -10.7
     - 0.194
     - not routed
     - 4,063
     - 26,741
     - top_tied_gates.rst
   * - top-7
     - psf_top
     - N = 48
     - placed
     - -61.2
     - -76.9
     - -10.1
     - 0.192
     - not routed
     - 4,043
     - 26,665
     - top_place_timing.rst
   * - top-8
     - psf_top
     - N = 48, reset copies
     - global placement diverged
     -
     -
     -
     - 0.85
     - not routed
     -
     -
     - top_reset_distribution.rst
   * - top-9
     - psf_top
     - N = 48, reset copies
     - placed
     - -356.2
     - -36,894.7
     - -16.4
     - 0.20
     - not routed
     - 4,537
     - 29,400
     - top_reset_distribution.rst
   * - top-10
     - psf_top
     - N = 48, reset copies
     - placed
     - +30.1
     - 0
     - -17.0
     - 0.21
     - not routed
     - 4,518
     - 29,316
     - top_reset_distribution.rst

Current state
-------------

- Tile (tile-8): 64.5 x 64.5 um, 51.8% utilization with taps, 13,059 cells, 2,183 scan flops
  in one chain, 0.0% SLVT, setup WNS +129.5 ps at placement.
- Top (top-10): 590.82 x 178.82 um (aspect 3.30), 16 tiles with channels of at most 10 um and
  a 45 um spine, 29,316 cells, 7,310 scan flops in 16 chains, setup WNS +30.1 ps at placement.
- Sign-off's early checks pass on the placed tile, and both databases pass
  ``flow/check_floorplan.tcl``.

Pictures of the placed levels: ``psf_tile_placed.png`` and ``psf_top_placed.png``.
