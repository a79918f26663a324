Clock insertion delay and skew of psf_top, run top-29 without the ECO stage
===========================================================================

These figures come from run top-29 without the ECO stage (commit ``6e31768``). ``flow/checks/clock_latency.tcl`` read the routed netlists and parasitics of both levels flat, with the functional-mode constraints, and wrote the clock arrivals at the slow, fast and typical corners. The document was written from them by ``flow/checks/clock_report.py``.

Each latency runs from the clock edge at the driving cell of the core_clk pin (the SDC's BUFx4) to a clock pin, and lies midway between the early and the late arrival, which differ by the 5% derates. cfg_clk is counted from the same pin. Skew is the spread from the earliest to the latest sink of a clock over both levels, flops and SRAMs together. The targets are judged at the slow corner, and the other corners are given for reference. The arrivals hold the functional mode only. In shift mode the same trees run at 100 MHz.

Targets
-------

.. list-table::
   :header-rows: 1

   * - clock
     - insertion delay
     - skew
     - clock-pin slew
   * - core_clk
     - 595 ps
     - 100 ps
     - none in the SDC
   * - cfg_clk
     - 420 ps
     - 80 ps
     - none in the SDC

The SDCs set no clock-path slew limit, so slews are given without a target here. Sign-off judges clock slew in its own clocks group.

core_clk
--------

.. list-table::
   :header-rows: 1

   * - corner
     - sinks
     - count
     - min (ps)
     - mean (ps)
     - max (ps)
     - skew (ps)
     - late max (ps)
     - max slew (ps)
   * - slow
     - flops of the top
     - 7,682
     - 405.3
     - 450.9
     - 525.6
     - 120.3
     - 562.6
     - 139.6
   * - slow
     - flops of the tiles
     - 34,928
     - 419.6
     - 451.0
     - 486.3
     - 66.6
     - 521.2
     - 39.6
   * - slow
     - flops of both levels
     - 42,610
     - 405.3
     - 451.0
     - 525.6
     - 120.3
     - 562.6
     - 139.6
   * - slow
     - SRAM clock pins
     - 8
     - 387.4
     - 415.6
     - 461.7
     - 74.3
     - 489.9
     - 180.6
   * - slow
     - all sinks
     - 42,618
     - 387.4
     - 451.0
     - 525.6
     - 138.2
     - 562.6
     - 180.6
   * - fast
     - flops of the top
     - 7,682
     - 268.8
     - 305.3
     - 357.3
     - 88.6
     - 382.1
     - 147.3
   * - fast
     - flops of the tiles
     - 34,928
     - 277.0
     - 300.5
     - 327.6
     - 50.7
     - 352.3
     - 34.9
   * - fast
     - flops of both levels
     - 42,610
     - 268.8
     - 301.4
     - 357.3
     - 88.6
     - 382.1
     - 147.3
   * - fast
     - SRAM clock pins
     - 8
     - 259.0
     - 281.2
     - 325.5
     - 66.5
     - 345.5
     - 147.7
   * - fast
     - all sinks
     - 42,618
     - 259.0
     - 301.4
     - 357.3
     - 98.3
     - 382.1
     - 147.7
   * - typical
     - flops of the top
     - 7,682
     - 318.2
     - 357.4
     - 417.9
     - 99.7
     - 447.5
     - 140.5
   * - typical
     - flops of the tiles
     - 34,928
     - 327.8
     - 354.2
     - 384.3
     - 56.6
     - 412.7
     - 36.0
   * - typical
     - flops of both levels
     - 42,610
     - 318.2
     - 354.8
     - 417.9
     - 99.7
     - 447.5
     - 140.5
   * - typical
     - SRAM clock pins
     - 8
     - 304.2
     - 328.9
     - 374.4
     - 70.2
     - 397.5
     - 158.6
   * - typical
     - all sinks
     - 42,618
     - 304.2
     - 354.8
     - 417.9
     - 113.6
     - 447.5
     - 158.6

At the slow corner the insertion delay of 525.6 ps meets the target of 595 ps, and the skew of 138.2 ps misses the target of 100 ps.

The largest clock-pin slew at the slow corner is 180.6 ps, at ``u_line_bank_1_wide.u_macro/clk``.

cfg_clk
-------

.. list-table::
   :header-rows: 1

   * - corner
     - sinks
     - count
     - min (ps)
     - mean (ps)
     - max (ps)
     - skew (ps)
     - late max (ps)
     - max slew (ps)
   * - slow
     - flops of the top
     - 337
     - 418.1
     - 455.7
     - 473.3
     - 55.2
     - 508.3
     - 31.9
   * - slow
     - flops of both levels
     - 337
     - 418.1
     - 455.7
     - 473.3
     - 55.2
     - 508.3
     - 31.9
   * - slow
     - all sinks
     - 337
     - 418.1
     - 455.7
     - 473.3
     - 55.2
     - 508.3
     - 31.9
   * - fast
     - flops of the top
     - 337
     - 264.5
     - 289.8
     - 302.6
     - 38.1
     - 324.7
     - 27.2
   * - fast
     - flops of both levels
     - 337
     - 264.5
     - 289.8
     - 302.6
     - 38.1
     - 324.7
     - 27.2
   * - fast
     - all sinks
     - 337
     - 264.5
     - 289.8
     - 302.6
     - 38.1
     - 324.7
     - 27.2
   * - typical
     - flops of the top
     - 337
     - 319.7
     - 349.0
     - 363.2
     - 43.5
     - 389.9
     - 27.8
   * - typical
     - flops of both levels
     - 337
     - 319.7
     - 349.0
     - 363.2
     - 43.5
     - 389.9
     - 27.8
   * - typical
     - all sinks
     - 337
     - 319.7
     - 349.0
     - 363.2
     - 43.5
     - 389.9
     - 27.8

cfg_clk reaches no flops of the tiles and no SRAM clock pins.

At the slow corner the insertion delay of 473.3 ps misses the target of 420 ps, and the skew of 55.2 ps meets the target of 80 ps.

The largest clock-pin slew at the slow corner is 31.9 ps, at ``u_control.u_ctrl_regs.zone_table[161]$_SDFFE_PN0P_/CLK``.

Forwarded cfg_clk
-----------------

cfg_clk is defined in the SDC as edges {1 2 5} of core_clk (941.18 ps), so it rises at 0.00 ps, falls at 470.59 ps and rises again at 1,882.36 ps. Its period is 1,882.36 ps and it is high for 470.59 ps of it, a duty cycle of 25.0% by construction. At the pin, the high time is the fall arrival less the rise arrival, each taken midway between early and late, and the offset is the pin's rise arrival less the mean arrival at the cfg registers.

.. list-table::
   :header-rows: 1

   * - corner
     - pin rise (ps)
     - cfg registers, mean (ps)
     - offset (ps)
     - high time (ps)
     - duty cycle
     - pin slew (ps)
   * - slow
     - 395.7
     - 455.7
     - -60.0
     - 494.2
     - 26.3%
     - 58.4
   * - fast
     - 251.9
     - 289.8
     - -37.9
     - 482.5
     - 25.6%
     - 28.6
   * - typical
     - 303.4
     - 349.0
     - -45.7
     - 486.6
     - 25.9%
     - 38.9

Sources
-------

- arrivals: ``build/checks29n/clock``
- constraints: ``constraints``
