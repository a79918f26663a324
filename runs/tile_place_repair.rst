Tile placement, with and without setup repair
=============================================

The first full-size placement of ``psf_tile`` (N = 32, side 60.0 um) ran the stock
placement stage, which only repairs slew, capacitance and fanout before legalisation.
Setup was judged in the functional mode at the slow corner, with derates and uncertainty
and ideal clocks (``flow/report_place.tcl``)::

    PLACED psf_tile setup_wns_ps -72.3 setup_tns_ps -3140.1 hold_wns_ps -0.7 cells 12617
      scan_flops 1733 clock_gates 49 slvt_pct 0.3 cell_area_um2 1775.8 utilization_pct 53.1

Every one of the worst paths starts at the kernel row's active-copy flag and ends in the
first multiply stage::

    Startpoint: u_kernel_row.active$_SDFF_PP0_
    Endpoint: g_lane[2].u_mul_lane.low_partial[21]$_DFF_P_
        13   16.1   64.6   73.0   73.0 ^ u_kernel_row.active$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_L)
        48   40.1   60.9   56.4  135.5 ^ place3863/Y (BUFx10_ASAP7_75t_L)
        14   10.8   48.8   47.8  188.7 ^ place3862/Y (BUFx3_ASAP7_75t_L)
    ...                            959.6   data arrival time
                                  -72.3   slack (VIOLATED)

Diagnosis
---------

The flag selects one of the two 192-bit kernel copies for all four lanes, so it fans out
to every tap multiplexer, and the selected tap then enters the 16 x 6 partial products in
the same cycle. The buffer tree alone costs 115 ps before the first logic gate. Nothing in
the placement stage sizes or swaps cells on setup, so the path stayed as synthesis left it.

Fix
---

``flow/place_repair.tcl`` now runs ``repair_timing -setup`` with both corners loaded after
the placement's design repair and before legalisation (``POST_RESIZE_TCL``). The side was
set to 60.5 um at the same time, to bring utilization to 52%.

.. list-table::
   :header-rows: 1

   * - run
     - side (um)
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - cells
     - utilization
     - SLVT
   * - stock placement
     - 60.0
     - -72.3
     - -3,140.1
     - -0.7
     - 12,617
     - 53.1%
     - 0.3%
   * - with setup repair
     - 60.5
     - -37.9
     - -98.9
     - -0.2
     - 12,452
     - 52.0%
     - 9.4%

Repair reached -34.2 ps on the flow constraints, with scan_en and test_mode free, and
-37.9 ps on the functional constraints. The worst path is still the active-copy flag into
``g_lane[1].u_mul_lane.high_partial[19]``, now followed by the same flag into the other
lanes' partial products (-17.0 and -12.5 ps) and one second-stage product path
(``low_partial[5]`` to ``product[21]``, -5.9 ps). Duplicating the flag per lane, or
registering the selected taps before the multiply, would take this path off the list.

Not checked here: hold, which waits for the clock tree, and routing.
