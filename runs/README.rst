Implementation runs
===================

Every run below is at full size from the real RTL, at 941.18 ps. Figures at placement are
functional mode with ideal clocks: setup at the slow corner and hold at the fast corner, with
the 5% derates and the 30 ps and 8 ps uncertainties of the constraints
(``flow/report_place.tcl``). Hold before the clock tree only screens for gross errors. The
top reads the tile through views of the placed tile, so its figures leave out every path
inside the tiles and are estimates until the tile is routed. No run has been routed, so there
is no DRC count. Cell area leaves out taps and macros.

The N = 32 runs used the RTL as it first landed. The N = 48 runs used one snapshot of the
RTL, whose file hashes hash to ``e9c2484b4762`` (``sha1sum *.sv | sha1sum``). Top runs up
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

Current state
-------------

- Tile (tile-6): 66.0 x 66.0 um, 52.8% utilization with taps, 14,799 cells, 2,139 scan
  flops in one chain, 66 clock gates, 3.0% SLVT. The worst paths run from the kernel row's
  tap selects through the tap multiplexers into the first multiply stage (-6.4 ps).
- Top (top-7): 602.82 x 181.82 um, 16 tiles with 9.98 um channels and a 45.4 um spine, 26,665
  cells, 6,191 scan flops in 16 chains, 0.1% SLVT. Two endpoints fail, both fed by the core
  reset synchronizer across the die (``top_place_timing.rst``).
- Sign-off's early checks pass on both placed databases (lock, placement taps, sdc,
  constrained, exceptions), and both pass ``flow/check_floorplan.tcl``.

Pictures of the placed levels: ``psf_tile_placed.png`` and ``psf_top_placed.png``.
