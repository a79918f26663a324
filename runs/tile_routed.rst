First routed tile (tile-9)
==========================

Run tile-9 took the placed tile of tile-8 (64.5 um, N = 48) through the clock tree, global
and detailed routing, fill and GDS, at 8 threads, and then through a full sign-off run.

Clock tree and repair
---------------------

The tree builder made a plain tree from the spine-edge pin, with the wire estimate on M5
(``flow/tile_clock.tcl``). After the tree the constraints were read again so the port budgets
count from the mean arrival, and hold repair then added most of the new cells::

    [INFO RSZ-0046] Found 2032 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1922 hold buffers.
    worst slack max 81.46
    worst slack min 9.81

Nearly all of the 2,032 endpoints are scan inputs (``SI``) of the register file, where one
flop's output feeds the next flop directly, plus the ``sd_*`` inputs whose minimum input delay
is zero at the mean arrival. Global routing repaired 58 more hold endpoints and had no
overflow (27% of the M2 to M5 resources used). Detailed routing ended with no violation and no
antenna violation.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - tile-9
   * - setup slack, func SS
     - +77.7 ps
   * - hold slack, func FF
     - +5.5 ps
   * - clock latency, skew
     - 172 ps, 31 ps
   * - clock-pin slew (TT)
     - 29 ps
   * - placed cells, cell area
     - 15,461, 2,239 um2
   * - utilization
     - 58.4%
   * - IR drop
     - 0.30%
   * - DRC, LVS, routing
     - pass

Twenty-five checks passed. ``gatesim`` failed on all 24 runs, from random starts only, with
``delivery step copies differ from the load state`` at time 0: the RTL checks ran at the first
clock edge, before any reset had been applied. Each check block now waits for its reset to
have been applied once, and the tile's ``gatesim`` then passed 24 of 24. ``record`` failed
because ``runs/signoff.csv`` had no row yet.

Changes that followed
---------------------

- The tree, hold repair and routing repair grew the tile from 2,010 to 2,260 um2 of cells and
  taps, so 58.4% against the specification's 52%. The tile grows to 68.0 um, which gives 52% to
  the same area.
- Hold came out 5.5 ps, under the flow's 10 ps margin, and flat timing reads hold inside a
  tile some 4 to 6 ps worse again, so the tile's hold margin goes to 15 ps.
- The tile's timing views are now written from the routed tile and keep the tree's insertion
  delay (194 to 200 ps at the slow corner), which the top's tree builder reads.

Tile at 68 um (tile-10)
-----------------------

Run tile-10 rebuilt the tile from synthesis at 68.0 um with the 15 ps hold margin and the RTL
whose checks wait for the first reset, at 8 threads, and passed a full sign-off run::

    SIGNOFF PASS psf_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - tile-9
     - tile-10
   * - die
     - 64.5 um
     - 68.0 um
   * - utilization
     - 58.4%
     - 53.1%
   * - placed cells, cell area
     - 15,461, 2,239 um2
     - 15,831, 2,272 um2
   * - setup slack, func SS
     - +77.7 ps
     - +69.5 ps
   * - hold slack, func FF
     - +5.5 ps
     - +11.2 ps
   * - shift setup, SS
     - +6,263 ps
     - +6,066 ps
   * - clock latency, skew
     - 172 ps, 31 ps
     - 177 ps, 39 ps
   * - clock-pin slew (TT)
     - 29 ps
     - 36 ps
   * - IR drop
     - 0.30%
     - 0.45%
   * - power (workload, TT)
     - 6.31 mW
     - 6.38 mW
   * - gatesim
     - 0 of 24
     - 24 of 24

Detailed routing took four optimization passes (4,265, 654, 492, 34 and 0 violations). The
figures are in ``runs/signoff.csv``, written by this run with ``--record``. The routed tile is
``psf_tile_6_final.png``.

Register-file ports of tile-10
------------------------------

Worst setup slack of each port at SS in functional mode, from ``make checks-rf-ports`` on
sign-off's netlist and parasitics of tile-10. Each port is timed on its data path and on its
address or enable path, and the worst of the two is the port's figure::

    port              data ps address ps   worst ps
    lane read 0         566.4       99.0       99.0
    lane read 1         555.5       69.5       69.5
    lane read 2         557.8      100.9      100.9
    lane read 3         547.8       72.2       72.2
    retire read 0       570.7      239.0      239.0
    retire read 1       581.1      277.4      277.4
    lane write 0        232.6      285.8      232.6
    lane write 1        248.6      284.0      248.6
    lane write 2        220.5      291.5      220.5
    lane write 3        177.1      291.3      177.1
    seed write 0        562.6      124.5      124.5
    seed write 1        580.4      126.1      126.1
    REGISTER FILE PORT CHECK PASSED

The lane reads' address path is the column register through the bypass compare into the S2
read register, which is also the tile's worst path (+69.5 ps).
