Clock insertion delay and skew of psf_top, run top-37 before its ECO stage
==========================================================================

These figures come from run top-37 before its ECO stage (commit ``45772e8``). ``flow/checks/clock_latency.tcl`` read the routed netlists and parasitics of both levels flat, with the functional-mode constraints, and wrote the clock arrivals at the slow, fast and typical corners. The document was written from them by ``flow/checks/clock_report.py``.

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
     - 7,708
     - 363.5
     - 415.4
     - 610.2
     - 246.7
     - 658.4
     - 57.8
   * - slow
     - flops of the tiles
     - 34,928
     - 379.7
     - 413.9
     - 445.6
     - 65.9
     - 478.0
     - 39.6
   * - slow
     - flops of both levels
     - 42,636
     - 363.5
     - 414.1
     - 610.2
     - 246.7
     - 658.4
     - 57.8
   * - slow
     - SRAM clock pins
     - 8
     - 357.0
     - 380.6
     - 426.1
     - 69.0
     - 453.7
     - 27.2
   * - slow
     - all sinks
     - 42,644
     - 357.0
     - 414.1
     - 610.2
     - 253.2
     - 658.4
     - 57.8
   * - fast
     - flops of the top
     - 7,708
     - 232.0
     - 268.0
     - 423.4
     - 191.4
     - 456.1
     - 49.2
   * - fast
     - flops of the tiles
     - 34,928
     - 239.4
     - 264.0
     - 288.3
     - 48.9
     - 310.2
     - 34.9
   * - fast
     - flops of both levels
     - 42,636
     - 232.0
     - 264.8
     - 423.4
     - 191.4
     - 456.1
     - 49.2
   * - fast
     - SRAM clock pins
     - 8
     - 221.7
     - 241.5
     - 278.0
     - 56.3
     - 295.8
     - 15.7
   * - fast
     - all sinks
     - 42,644
     - 221.7
     - 264.7
     - 423.4
     - 201.7
     - 456.1
     - 49.2
   * - typical
     - flops of the top
     - 7,708
     - 279.9
     - 320.6
     - 487.9
     - 208.1
     - 526.2
     - 48.2
   * - typical
     - flops of the tiles
     - 34,928
     - 289.3
     - 317.4
     - 344.2
     - 54.9
     - 369.7
     - 36.0
   * - typical
     - flops of both levels
     - 42,636
     - 279.9
     - 317.9
     - 487.9
     - 208.1
     - 526.2
     - 48.2
   * - typical
     - SRAM clock pins
     - 8
     - 270.7
     - 291.9
     - 331.7
     - 61.0
     - 353.1
     - 19.6
   * - typical
     - all sinks
     - 42,644
     - 270.7
     - 317.9
     - 487.9
     - 217.3
     - 526.2
     - 48.2

At the slow corner the insertion delay of 610.2 ps misses the target of 595 ps, and the skew of 253.2 ps misses the target of 100 ps.

The largest clock-pin slew at the slow corner is 57.8 ps, at ``sd_data[223]$_DFF_P_/CLK``.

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
     - 338
     - 392.0
     - 431.9
     - 452.3
     - 60.3
     - 486.3
     - 39.2
   * - slow
     - flops of both levels
     - 338
     - 392.0
     - 431.9
     - 452.3
     - 60.3
     - 486.3
     - 39.2
   * - slow
     - all sinks
     - 338
     - 392.0
     - 431.9
     - 452.3
     - 60.3
     - 486.3
     - 39.2
   * - fast
     - flops of the top
     - 338
     - 254.1
     - 273.7
     - 284.9
     - 30.8
     - 305.5
     - 20.9
   * - fast
     - flops of both levels
     - 338
     - 254.1
     - 273.7
     - 284.9
     - 30.8
     - 305.5
     - 20.9
   * - fast
     - all sinks
     - 338
     - 254.1
     - 273.7
     - 284.9
     - 30.8
     - 305.5
     - 20.9
   * - typical
     - flops of the top
     - 338
     - 304.0
     - 330.8
     - 345.2
     - 41.2
     - 370.8
     - 26.7
   * - typical
     - flops of both levels
     - 338
     - 304.0
     - 330.8
     - 345.2
     - 41.2
     - 370.8
     - 26.7
   * - typical
     - all sinks
     - 338
     - 304.0
     - 330.8
     - 345.2
     - 41.2
     - 370.8
     - 26.7

cfg_clk reaches no flops of the tiles and no SRAM clock pins.

At the slow corner the insertion delay of 452.3 ps misses the target of 420 ps, and the skew of 60.3 ps meets the target of 80 ps.

The largest clock-pin slew at the slow corner is 39.2 ps, at ``u_control.u_ctrl_regs.zone_table[98]$_SDFFE_PP0P_/CLK``.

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
     - 397.3
     - 431.9
     - -34.6
     - 497.5
     - 26.4%
     - 56.3
   * - fast
     - 254.6
     - 273.7
     - -19.0
     - 485.8
     - 25.8%
     - 27.1
   * - typical
     - 306.3
     - 330.8
     - -24.5
     - 490.4
     - 26.1%
     - 37.2

Sources
-------

- arrivals: ``build/checks37/clock``
- constraints: ``constraints``
