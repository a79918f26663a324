Clock insertion delay and skew of psf_top, run top-36e
======================================================

These figures come from run top-36e (commit ``163aaff``). ``flow/checks/clock_latency.tcl`` read the routed netlists and parasitics of both levels flat, with the functional-mode constraints, and wrote the clock arrivals at the slow, fast and typical corners. The document was written from them by ``flow/checks/clock_report.py``.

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
     - 7,698
     - 381.8
     - 442.7
     - 546.3
     - 164.6
     - 584.6
     - 56.8
   * - slow
     - flops of the tiles
     - 34,928
     - 397.8
     - 441.8
     - 486.3
     - 88.6
     - 521.5
     - 39.6
   * - slow
     - flops of both levels
     - 42,626
     - 381.8
     - 441.9
     - 546.3
     - 164.6
     - 584.6
     - 56.8
   * - slow
     - SRAM clock pins
     - 8
     - 366.4
     - 399.1
     - 430.5
     - 64.2
     - 458.7
     - 30.0
   * - slow
     - all sinks
     - 42,634
     - 366.4
     - 441.9
     - 546.3
     - 180.0
     - 584.6
     - 56.8
   * - fast
     - flops of the top
     - 7,698
     - 253.0
     - 297.3
     - 363.8
     - 110.7
     - 389.6
     - 57.6
   * - fast
     - flops of the tiles
     - 34,928
     - 258.5
     - 291.9
     - 327.8
     - 69.4
     - 352.7
     - 34.9
   * - fast
     - flops of both levels
     - 42,626
     - 253.0
     - 292.9
     - 363.8
     - 110.7
     - 389.6
     - 57.6
   * - fast
     - SRAM clock pins
     - 8
     - 235.4
     - 262.2
     - 287.4
     - 52.0
     - 306.0
     - 19.1
   * - fast
     - all sinks
     - 42,634
     - 235.4
     - 292.9
     - 363.8
     - 128.3
     - 389.6
     - 57.6
   * - typical
     - flops of the top
     - 7,698
     - 299.7
     - 349.5
     - 424.6
     - 124.9
     - 454.3
     - 55.6
   * - typical
     - flops of the tiles
     - 34,928
     - 308.1
     - 345.5
     - 384.6
     - 76.5
     - 413.0
     - 36.0
   * - typical
     - flops of both levels
     - 42,626
     - 299.7
     - 346.2
     - 424.6
     - 124.9
     - 454.3
     - 55.6
   * - typical
     - SRAM clock pins
     - 8
     - 282.9
     - 311.9
     - 339.5
     - 56.5
     - 361.7
     - 22.7
   * - typical
     - all sinks
     - 42,634
     - 282.9
     - 346.2
     - 424.6
     - 141.6
     - 454.3
     - 55.6

At the slow corner the insertion delay of 546.3 ps meets the target of 595 ps, and the skew of 180.0 ps misses the target of 100 ps.

The largest clock-pin slew at the slow corner is 56.8 ps, at ``u_kernel_loader.g_word[2].value[47]$_DFF_P_/CLK``.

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
     - 365.7
     - 406.1
     - 427.3
     - 61.7
     - 460.1
     - 42.2
   * - slow
     - flops of both levels
     - 338
     - 365.7
     - 406.1
     - 427.3
     - 61.7
     - 460.1
     - 42.2
   * - slow
     - all sinks
     - 338
     - 365.7
     - 406.1
     - 427.3
     - 61.7
     - 460.1
     - 42.2
   * - fast
     - flops of the top
     - 338
     - 234.9
     - 254.9
     - 267.4
     - 32.4
     - 287.2
     - 22.3
   * - fast
     - flops of both levels
     - 338
     - 234.9
     - 254.9
     - 267.4
     - 32.4
     - 287.2
     - 22.3
   * - fast
     - all sinks
     - 338
     - 234.9
     - 254.9
     - 267.4
     - 32.4
     - 287.2
     - 22.3
   * - typical
     - flops of the top
     - 338
     - 281.7
     - 309.0
     - 324.6
     - 42.9
     - 349.2
     - 28.6
   * - typical
     - flops of both levels
     - 338
     - 281.7
     - 309.0
     - 324.6
     - 42.9
     - 349.2
     - 28.6
   * - typical
     - all sinks
     - 338
     - 281.7
     - 309.0
     - 324.6
     - 42.9
     - 349.2
     - 28.6

cfg_clk reaches no flops of the tiles and no SRAM clock pins.

At the slow corner the insertion delay of 427.3 ps misses the target of 420 ps, and the skew of 61.7 ps meets the target of 80 ps.

The largest clock-pin slew at the slow corner is 42.2 ps, at ``u_control.u_ctrl_regs.zone_table[128]$_SDFFE_PP1P_/CLK``.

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
     - 370.8
     - 406.1
     - -35.3
     - 494.5
     - 26.3%
     - 59.1
   * - fast
     - 234.4
     - 254.9
     - -20.5
     - 482.7
     - 25.6%
     - 28.5
   * - typical
     - 283.2
     - 309.0
     - -25.8
     - 487.2
     - 25.9%
     - 39.1

Sources
-------

- arrivals: ``build/checks36e/clock``
- constraints: ``constraints``
