Clock insertion delay and skew of psf_top, run top-21
=====================================================

These figures come from run top-21 (commit ``7899e5a``). ``flow/checks/clock_latency.tcl`` read the routed netlists and parasitics of both levels flat, with the functional-mode constraints, and wrote the clock arrivals at the slow, fast and typical corners. The document was written from them by ``flow/checks/clock_report.py``.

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
     - 6,983
     - 61.1
     - 444.2
     - 581.1
     - 519.9
     - 621.7
     - 88.2
   * - slow
     - flops of the tiles
     - 34,928
     - 379.7
     - 419.0
     - 454.2
     - 74.5
     - 486.9
     - 39.6
   * - slow
     - flops of both levels
     - 41,911
     - 61.1
     - 423.2
     - 581.1
     - 519.9
     - 621.7
     - 88.2
   * - slow
     - SRAM clock pins
     - 8
     - 325.9
     - 379.2
     - 451.5
     - 125.6
     - 479.2
     - 330.9
   * - slow
     - all sinks
     - 41,919
     - 61.1
     - 423.2
     - 581.1
     - 519.9
     - 621.7
     - 330.9
   * - fast
     - flops of the top
     - 6,983
     - 36.0
     - 293.8
     - 383.4
     - 347.4
     - 410.3
     - 84.2
   * - fast
     - flops of the tiles
     - 34,928
     - 246.3
     - 276.2
     - 304.2
     - 57.9
     - 327.1
     - 34.9
   * - fast
     - flops of both levels
     - 41,911
     - 36.0
     - 279.1
     - 383.4
     - 347.4
     - 410.3
     - 84.2
   * - fast
     - SRAM clock pins
     - 8
     - 226.8
     - 272.8
     - 346.5
     - 119.7
     - 367.4
     - 325.2
   * - fast
     - all sinks
     - 41,919
     - 36.0
     - 279.1
     - 383.4
     - 347.4
     - 410.3
     - 325.2
   * - typical
     - flops of the top
     - 6,983
     - 44.3
     - 347.5
     - 454.5
     - 410.2
     - 486.4
     - 85.2
   * - typical
     - flops of the tiles
     - 34,928
     - 293.5
     - 327.0
     - 357.8
     - 64.2
     - 384.1
     - 36.0
   * - typical
     - flops of both levels
     - 41,911
     - 44.3
     - 330.4
     - 454.5
     - 410.2
     - 486.4
     - 85.2
   * - typical
     - SRAM clock pins
     - 8
     - 261.8
     - 310.7
     - 384.1
     - 122.2
     - 407.5
     - 327.0
   * - typical
     - all sinks
     - 41,919
     - 44.3
     - 330.4
     - 454.5
     - 410.2
     - 486.4
     - 327.0

At the slow corner the insertion delay of 581.1 ps meets the target of 595 ps, and the skew of 519.9 ps misses the target of 100 ps.

The largest clock-pin slew at the slow corner is 330.9 ps, at ``u_line_bank_1_narrow.u_macro/clk``.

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
     - 371.5
     - 459.9
     - 477.0
     - 105.5
     - 512.1
     - 30.5
   * - slow
     - flops of both levels
     - 337
     - 371.5
     - 459.9
     - 477.0
     - 105.5
     - 512.1
     - 30.5
   * - slow
     - all sinks
     - 337
     - 371.5
     - 459.9
     - 477.0
     - 105.5
     - 512.1
     - 30.5
   * - fast
     - flops of the top
     - 337
     - 238.5
     - 292.1
     - 304.1
     - 65.6
     - 325.9
     - 25.4
   * - fast
     - flops of both levels
     - 337
     - 238.5
     - 292.1
     - 304.1
     - 65.6
     - 325.9
     - 25.4
   * - fast
     - all sinks
     - 337
     - 238.5
     - 292.1
     - 304.1
     - 65.6
     - 325.9
     - 25.4
   * - typical
     - flops of the top
     - 337
     - 286.0
     - 352.0
     - 365.7
     - 79.6
     - 392.3
     - 26.4
   * - typical
     - flops of both levels
     - 337
     - 286.0
     - 352.0
     - 365.7
     - 79.6
     - 392.3
     - 26.4
   * - typical
     - all sinks
     - 337
     - 286.0
     - 352.0
     - 365.7
     - 79.6
     - 392.3
     - 26.4

cfg_clk reaches no flops of the tiles and no SRAM clock pins.

At the slow corner the insertion delay of 477.0 ps misses the target of 420 ps, and the skew of 105.5 ps misses the target of 80 ps.

The largest clock-pin slew at the slow corner is 30.5 ps, at ``u_control.u_ctrl_regs.zone_table[93]$_SDFFE_PN1P_/CLK``.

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
     - 399.1
     - 459.9
     - -60.8
     - 494.9
     - 26.3%
     - 55.9
   * - fast
     - 253.5
     - 292.1
     - -38.5
     - 483.2
     - 25.7%
     - 26.9
   * - typical
     - 305.7
     - 352.0
     - -46.3
     - 487.5
     - 25.9%
     - 36.9

Sources
-------

- arrivals: ``build/checks_top21/clock``
- constraints: ``constraints``
