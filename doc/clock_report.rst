Clock insertion delay and skew of psf_top, run top-24
=====================================================

These figures come from run top-24 (commit ``e615734``). ``flow/checks/clock_latency.tcl`` read the routed netlists and parasitics of both levels flat, with the functional-mode constraints, and wrote the clock arrivals at the slow, fast and typical corners. The document was written from them by ``flow/checks/clock_report.py``.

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
     - 7,671
     - 396.2
     - 456.9
     - 522.5
     - 126.3
     - 559.1
     - 151.9
   * - slow
     - flops of the tiles
     - 34,928
     - 417.3
     - 458.3
     - 503.8
     - 86.5
     - 539.7
     - 39.6
   * - slow
     - flops of both levels
     - 42,599
     - 396.2
     - 458.1
     - 522.5
     - 126.3
     - 559.1
     - 151.9
   * - slow
     - SRAM clock pins
     - 8
     - 424.4
     - 464.4
     - 510.8
     - 86.5
     - 542.8
     - 333.3
   * - slow
     - all sinks
     - 42,607
     - 396.2
     - 458.1
     - 522.5
     - 126.3
     - 559.1
     - 333.3
   * - fast
     - flops of the top
     - 7,671
     - 256.7
     - 307.3
     - 364.3
     - 107.6
     - 389.7
     - 146.6
   * - fast
     - flops of the tiles
     - 34,928
     - 270.6
     - 302.8
     - 339.6
     - 68.9
     - 364.8
     - 34.9
   * - fast
     - flops of both levels
     - 42,599
     - 256.7
     - 303.6
     - 364.3
     - 107.6
     - 389.7
     - 146.6
   * - fast
     - SRAM clock pins
     - 8
     - 284.3
     - 321.3
     - 364.4
     - 80.1
     - 387.0
     - 280.3
   * - fast
     - all sinks
     - 42,607
     - 256.7
     - 303.6
     - 364.4
     - 107.7
     - 389.7
     - 280.3
   * - typical
     - flops of the top
     - 7,671
     - 307.2
     - 361.1
     - 421.2
     - 114.0
     - 450.6
     - 147.7
   * - typical
     - flops of the tiles
     - 34,928
     - 323.0
     - 358.5
     - 398.4
     - 75.5
     - 427.4
     - 36.0
   * - typical
     - flops of both levels
     - 42,599
     - 307.2
     - 358.9
     - 421.2
     - 114.0
     - 450.6
     - 147.7
   * - typical
     - SRAM clock pins
     - 8
     - 333.8
     - 372.4
     - 416.5
     - 82.7
     - 442.4
     - 299.1
   * - typical
     - all sinks
     - 42,607
     - 307.2
     - 359.0
     - 421.2
     - 114.0
     - 450.6
     - 299.1

At the slow corner the insertion delay of 522.5 ps meets the target of 595 ps, and the skew of 126.3 ps misses the target of 100 ps.

The largest clock-pin slew at the slow corner is 333.3 ps, at ``u_kernel_sram_3.u_macro/clk``.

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
     - 431.8
     - 522.1
     - 539.4
     - 107.6
     - 577.6
     - 32.8
   * - slow
     - flops of both levels
     - 337
     - 431.8
     - 522.1
     - 539.4
     - 107.6
     - 577.6
     - 32.8
   * - slow
     - all sinks
     - 337
     - 431.8
     - 522.1
     - 539.4
     - 107.6
     - 577.6
     - 32.8
   * - fast
     - flops of the top
     - 337
     - 285.6
     - 341.0
     - 353.1
     - 67.5
     - 377.7
     - 27.1
   * - fast
     - flops of both levels
     - 337
     - 285.6
     - 341.0
     - 353.1
     - 67.5
     - 377.7
     - 27.1
   * - fast
     - all sinks
     - 337
     - 285.6
     - 341.0
     - 353.1
     - 67.5
     - 377.7
     - 27.1
   * - typical
     - flops of the top
     - 337
     - 338.6
     - 406.4
     - 420.3
     - 81.7
     - 449.7
     - 28.4
   * - typical
     - flops of both levels
     - 337
     - 338.6
     - 406.4
     - 420.3
     - 81.7
     - 449.7
     - 28.4
   * - typical
     - all sinks
     - 337
     - 338.6
     - 406.4
     - 420.3
     - 81.7
     - 449.7
     - 28.4

cfg_clk reaches no flops of the tiles and no SRAM clock pins.

At the slow corner the insertion delay of 539.4 ps misses the target of 420 ps, and the skew of 107.6 ps misses the target of 80 ps.

The largest clock-pin slew at the slow corner is 32.8 ps, at ``u_control.u_ctrl_regs.zone_table[22]$_SDFFE_PN0P_/CLK``.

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
     - 465.1
     - 522.1
     - -57.0
     - 498.8
     - 26.5%
     - 58.6
   * - fast
     - 305.2
     - 341.0
     - -35.9
     - 490.6
     - 26.1%
     - 28.8
   * - typical
     - 363.1
     - 406.4
     - -43.4
     - 494.5
     - 26.3%
     - 39.1

Sources
-------

- arrivals: ``build/checks24n/clock``
- constraints: ``constraints``
