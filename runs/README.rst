Implementation runs
===================

Every run below is at full size from the real RTL, at 941.18 ps. Figures at placement are
functional mode with ideal clocks: setup at the slow corner and hold at the fast corner, with
the 5% derates and the 30 ps and 8 ps uncertainties of the constraints
(``flow/report_place.tcl``). Hold before the clock tree only screens for gross errors. The
top reads the tile through views of the tile (placed up to top-10, routed from top-11), so its
figures leave out every path inside the tiles. The overflow column is global placement's final
overflow, and for the top from top-14 on the global router's total overflow. The DRC column is
the router's count of the routed runs. Cell area leaves out taps and macros.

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

   * - tile-9
     - psf_tile, 64.5 um
     - N = 48, reset copies
     - routed, GDS, sign-off
     - +77.7 (SS, extracted)
     - 0
     - +5.5 (FF)
     - 0 (global route)
     - 0
     - 2,239
     - 15,461
     - tile_routed.rst
   * - tile-10
     - psf_tile, 68.0 um
     - frozen RTL
     - routed, GDS, SIGNOFF PASS
     - +69.5 (SS, extracted)
     - 0
     - +11.2 (FF)
     - 0 (global route)
     - 0
     - 2,272
     - 15,831
     - tile_routed.rst
   * - top-11
     - psf_top, 618.8 um
     - frozen RTL
     - tree stage, stopped (RSZ-0060)
     - n/a
     - n/a
     - -7,692
     - n/a
     - not routed
     - n/a
     - n/a
     - top_clock_tree.rst
   * - top-12
     - psf_top, 618.8 um
     - frozen RTL
     - tree built; global route stopped (DRT-0073)
     - -280.4
     - n/a
     - -375.4
     - n/a
     - not routed
     - n/a
     - 39,939
     - top_clock_tree.rst
   * - top-13
     - psf_top, 618.8 um
     - frozen RTL
     - tree built
     - -64.1
     - n/a
     - -218.0
     - n/a
     - not routed
     - n/a
     - 37,525
     - top_clock_tree.rst

   * - top-14
     - psf_top, 618.8 um
     - frozen RTL
     - global route, stopped in overflow removal
     - -64.1 (tree stage)
     - n/a
     - -218.0 (tree stage)
     - overflow, not yet located
     - not routed
     - n/a
     - 37,525
     - top_clock_tree.rst
   * - top-15
     - psf_top, 618.8 x 185.8 um, placed-tile views
     - frozen RTL
     - tree built; global route in scratch sessions only
     - -62.9 (tree stage)
     - n/a
     - -160.9 (tree stage)
     - 182,913 (clock rules off, 2 extra iterations)
     - not routed
     - 5,902
     - 42,680
     - top_routing.rst
   * - top-16
     - psf_top, 618.8 x 200.8 um
     - frozen RTL
     - tree built; global route stopped in overflow removal
     - -194.0 (tree stage)
     - n/a
     - -195.2 (tree stage)
     - 35,863 (scratch session as for top-15)
     - not routed
     - 5,721
     - 39,134
     - top_routing.rst
   * - top-17
     - psf_top, 618.8 x 200.8 um
     - frozen RTL
     - global route with no overflow; detailed route stopped in its first pass (DRT-0255 at R90 SRAM pins)
     - -194.0 (tree stage)
     - n/a
     - -195.2 (tree stage)
     - 0
     - not routed
     - 5,721
     - 39,134
     - top_routing.rst
   * - top-18
     - psf_top, 618.8 x 200.8 um
     - commit 4ee7325
     - routed to GDS, first full sign-off run
     - -285.4 (sign-off, SS)
     - -7,989.1
     - -177.7 (SS), -86.4 (FF)
     - 0
     - 572
     - 5,600
     - 37,531
     - top_routing.rst
   * - top-19
     - psf_top, 618.8 x 200.8 um
     - commit e4f072e
     - tree stage, trial
     - -41.1 (flat, SS, estimated wires)
     - -416.7
     - -151.8 (flat, SS)
     - 0
     - not routed
     - n/a
     - n/a
     - top_routing.rst
   * - top-20
     - psf_top, 618.8 x 200.8 um
     - commit 4a4f4f6
     - routed to GDS, sign-off run
     - -128.2 (sign-off, SS)
     - -3,116.2
     - -60.7 (SS), -80.0 (FF)
     - 0
     - 4
     - 5,718
     - 39,347
     - top_routing.rst
   * - top-21
     - psf_top, 618.8 x 200.8 um
     - commit 7899e5a
     - routed to GDS, sign-off run without drc
     - -119.7 (sign-off, SS)
     - -15,958
     - -7.1 (SS), -65.5 (FF)
     - 0
     - 0
     - 5,771
     - 39,490
     - top_closure.rst
   * - top-22
     - psf_top, 618.8 x 185.8 um
     - commit a4f81f4, spine 45 um
     - global route (stopped, GRT-0116)
     - not timed
     - not timed
     - not timed
     - 6
     - not routed
     - not counted
     - not counted
     - top_closure.rst
   * - top-23
     - psf_top, 618.8 x 185.8 um
     - commit 5dd322d
     - routed to GDS without the ECO stage, sign-off of some groups
     - -177.9 (sign-off, SS)
     - -2,126
     - -19.6 (SS), -54.7 (FF)
     - 0
     - 115
     - 5,917
     - 39,832
     - top_closure.rst
   * - top-24
     - psf_top, 618.8 x 185.8 um
     - commit e615734
     - routed to GDS (0 router violations), signed off without the ECO stage and drc; ECO routing not finished
     - -70.8 (sign-off, SS)
     - -564
     - -14.7 (SS), -43.2 (FF)
     - 0
     - 0
     - 5,955
     - 38,866
     - top_repair_eco.rst
   * - top-25
     - psf_top, 618.8 x 185.8 um
     - commit ``04279fd`` (RTL ``ceed150``)
     - detailed routing stopped, not converged: 12,873 violations after six passes (top-24: 13)
     - -32.1 (global routes, SS)
     - -52
     - +4.0 (global routes, FF)
     - 0
     - 12,873 after six passes
     - 6,105
     - 40,761
     - top_clock_leaves.rst
   * - top-26
     - psf_top, 618.8 x 185.8 um
     - commit ``f9015da`` (RTL ``ceed150``)
     - global routing; stopped before detailed routing
     - -71.6 (global routes, SS)
     - -582
     - -25.9 (global routes, FF)
     - 0
     - not routed
     - 5,996
     - 43,291
     - top_clock_leaves.rst
   * - top-27
     - psf_top, 618.8 x 185.8 um
     - commit ``7aa69ea`` (RTL ``ceed150``)
     - detailed routing stopped, not converged: 20,323 violations after two passes (top-24: 4,551)
     - -48.0 (global routes, SS, after the fast corner's hold session)
     - -715
     - -31.5 (global routes, FF)
     - 0
     - 20,323 after two passes
     - 5,916
     - 38,053
     - top_spine_strip.rst
   * - top-28
     - psf_top, 618.8 x 185.8 um
     - commit ``dc4ee13`` (RTL ``ceed150``)
     - detailed routing ended with 90 violations after twenty passes (first pass 24,620, top-24: 24,699), all Rect Only on the clock trunk; finish and sign-off without the ECO stage and drc
     - -21.8 (global routes, SS, before the fast corner's session)
     - -379
     - -39.1 (global routes, FF)
     - 0
     - 90 after twenty passes
     - not counted
     - not counted
     - top_spine_strip.rst
   * - top-29
     - psf_top, 618.8 x 185.8 um
     - commit ``6e31768`` (RTL ``ceed150``)
     - routed with no violation after eight passes (first pass 16,999); finish and sign-off without the ECO stage: 24 groups pass, drc in a run of its own; the ECO stage's routing stopped on DRT-1231 in its third pass
     - -182.6 (routed, SS, before the ECO stage)
     - -2,739
     - -9.2 (routed, FF, before the ECO stage)
     - 0
     - 0 router violations
     - 5,995
     - 39,170
     - top_spine_strip.rst
   * - top-30
     - psf_top, 618.8 x 185.8 um
     - commit ``f81ec76`` (RTL ``ceed150``)
     - global routing with both corners' repairs, from top-29's placement
     - -38.0 (global routes, SS, after repair)
     - -125
     - -10.4 (global routes, FF, after the second round)
     - 0
     - not routed
     - 5,885
     - 37,896
     - top_spine_strip.rst
   * - top-29e
     - psf_top, 618.8 x 185.8 um
     - commit ``6e31768`` with the ECO routing of ``9464976`` (RTL ``ceed150``)
     - top-29 after the ECO stage, every net routed again (no violation after nine passes), finished; sign-off without drc fails routing on one M3 corner spacing marker
     - -114.1 (sign-off, SS)
     - -1,631
     - +8.0 (sign-off, FF)
     - 0
     - 0 router violations, 1 at sign-off
     - 6,013
     - not counted
     - top_spine_strip.rst
   * - top-31
     - psf_top, 618.8 x 185.8 um
     - commit ``b594ef8`` (RTL ``ceed150``)
     - routed with no violation after ten passes (first pass 23,797), from top-29's placement
     - -98.9 (routed, SS, before the ECO stage)
     - -302
     - -57.0 (routed, FF, before the ECO stage)
     - 0
     - 0 router violations
     - not counted
     - not counted
     - top_spine_strip.rst
   * - tile-11
     - psf_tile, 68.0 um
     - commit ``1f79c5e``, and again at ``342d5de`` (the same tile inputs)
     - routed, GDS, SIGNOFF PASS, on each of two replaced machines with the same figures
     - +69.5 (SS, extracted)
     - 0
     - +11.2 (FF)
     - 0 (global route)
     - 0
     - 2,272
     - not counted
     - tile_routed.rst
   * - top-32
     - psf_top, 618.8 x 185.8 um
     - commit ``1f79c5e``, global routing from ``d48d0e6``
     - global routing, second attempt, stopped before the fast corner's hold session
     - -151.9 (global route, SS, after repair)
     - -438
     - not reached
     - 0
     - not reached
     - not counted
     - 30,784 (placed)
     - top_spine_strip.rst
   * - top-33
     - psf_top, 618.8 x 185.8 um
     - commit ``0a879ad``
     - global routing, both corners' sessions; stopped by a script edit during its run
     - -30.9 (global route, SS, after repair)
     - -127
     - -30.6 (global route, FF, after repair)
     - 0
     - not reached
     - not counted
     - 30,784 (placed)
     - top_spine_strip.rst
   * - top-34
     - psf_top, 618.8 x 185.8 um
     - commit ``8990d9c``
     - global routing, slow corner's session; stopped
     - -59.5 (global route, SS, after repair)
     - -603
     - not reached
     - 0
     - not reached
     - not counted
     - 30,787 (placed)
     - top_spine_strip.rst
   * - top-35
     - psf_top, 618.8 x 185.8 um
     - commit ``a3ca76e``
     - routed with no violation after eight passes (first pass 24,406), before the ECO stage
     - -82.9 (routed, SS, sign-off without the ECO stage)
     - -601
     - -24.6 (routed, FF, sign-off without the ECO stage)
     - 0
     - 0 router violations
     - not counted
     - 30,712 (placed)
     - top_spine_strip.rst
   * - tile-12
     - psf_tile, 68.0 um
     - commit ``c454822`` (the same tile inputs as tile-11); signed off again at ``31db7ea``
     - routed, GDS, views, SIGNOFF PASS, with the same figures as tile-11
     - +69.5 (SS, extracted)
     - 0
     - +11.2 (FF)
     - 0 (global route)
     - 0
     - 2,272
     - 15,831 (sign-off)
     - top_plane_take.rst
   * - top-36
     - psf_top, 618.8 x 185.8 um
     - commit ``163aaff`` (RTL ``7290412``)
     - routed with no violation after ten passes (first pass 22,565); ECO stage routed to one violation after 21 passes, finished to GDS as top-36e and signed off at ``31db7ea``
     - -83.0 (top-36e, SS, sign-off)
     - -541
     - +0.6 (top-36e, FF, sign-off)
     - 0
     - 0 router violations before the ECO stage, 1 after it
     - 6,063 (top-36e)
     - 39,691 (top-36e); 30,613 placed
     - top_plane_take.rst
   * - top-37
     - psf_top, 618.8 x 185.8 um
     - commit ``45772e8`` (RTL ``b8092cf``)
     - routed with no violation after 14 passes (first pass 33,507); finished and signed off at ``45772e8`` without its ECO stage; the ECO stage with the routing session of ``e55a8b9`` routed with no violation after 8 passes but read setup -121.9 ps at SS and hold -220.0 ps at FF, and was not finished
     - -98.0 (before the ECO stage, SS, sign-off)
     - -1,820
     - -89.6 (before the ECO stage, FF, sign-off)
     - 0
     - 0 router violations; 8 drc markers, none with the finish step of CR-34
     - 6,103 (sign-off)
     - 39,411 (before the ECO stage); 30,769 placed
     - top_kept_copies.rst, top_eco_routing.rst
   * - top-38
     - psf_top, 618.8 x 185.8 um
     - commit ``8700a15`` (RTL ``b8092cf``)
     - top-37 with feed buffers for the late clock groups; routed with no violation after 15 passes (first pass 34,378); ECO stage stopped, change taken back
     - -161.5 (routed, extracted, SS, probe)
     - not taken
     - -11.9 (routed, extracted, SS, probe)
     - 0
     - 0 router violations
     - not taken
     - not taken
     - top_eco_routing.rst

   * - top-39
     - psf_top, 618.8 x 185.8 um
     - commit ``88af8ff`` (RTL ``b8092cf``), 12 threads
     - late groups' buffers beside their root's driver (CR-35); routed with the two markers of CR-37 left after the last pass, handed to the ECO stage; ECO stage not run
     - -90.4 (global routing, SS)
     - not taken
     - -55.4 (global routing, FF)
     - 0
     - 2 router violations after the route stage
     - not taken
     - 36,924 after global routing's slow session
     - top_route_markers.rst
   * - top-40
     - psf_top, 618.8 x 185.8 um
     - commit ``5f06e55`` (RTL ``b8092cf``), 12 threads
     - supply pads on the M3 track grid (CR-37); routed with no violation after 10 passes (first pass 32,008), no marker left; ECO stage not run
     - -112.5 (global routing, SS)
     - not taken
     - -14.9 (global routing, FF)
     - 0
     - 0 router violations
     - not taken
     - 40,077 routed nets after global routing
     - top_supply_pads.rst

Current state
-------------

- Tile (tile-12, the build of tile-10's inputs on the current machine): 68.0 x 68.0 um, 53.1%
  utilization, 15,831 cells, routed with no DRC or antenna violation, ``SIGNOFF PASS`` in both
  modes at commits ``31db7ea``, ``efb6496``, ``45772e8`` and ``8700a15`` and on the build of the
  current tile inputs at ``88af8ff``, with the figures of tile-10. Its figures are recorded in
  ``signoff.csv``.
- Top (top-37, commit ``45772e8``): 618.82 x 185.82 um, routed with no violation. Its ECO stage,
  with the routing session of ``e55a8b9``, routed with no violation, but its new clock routes
  made setup and hold worse, so it was not finished (``top_eco_routing.rst``). Before that stage it passes routing, IR drop (1.68% on VDD) and the clock
  group at sign-off, passes drc with the finish step of CR-34, and misses setup (-98.0 ps at SS), hold (-89.6 ps at FF), slew
  and, in the own clock report, core_clk insertion (610.2 ps) and skew (253.2 ps)
  (``top_kept_copies.rst``, ``signoff/pending``).
- Top-39 (commit ``88af8ff``) ended its route stage with the two markers of CR-37, and its ECO
  stage did not finish (``top_route_markers.rst``).
- Top-40 (commit ``5f06e55``) is the first layout of the current flow, with the supply pads on
  the M3 track grid and the ECO stage that keeps the clock wires. Its route stage ended with
  no marker, and its ECO stage has not run (``top_supply_pads.rst``).
- The best complete top is still top-36e (top-36 after its ECO stage), signed off at
  ``efb6496`` with ``SIGNOFF OPEN``; its figures are the ones in ``signoff.csv``.

Figures of runs after the clock tree are at the slow corner for setup and the fast corner for
hold, with estimated wires until the run is routed and extracted. "frozen RTL" is the RTL of
commit ``bb1f747``. Pictures: ``psf_tile_6_final.png`` (tile-10), ``psf_top_6_final.png`` (top-37 before its ECO stage) and
``psf_top_6_final_congestion.png`` (top-18); the placed pictures of tile-8 and top-10 are kept for their records.
