Top: reset distribution, kernel pieces by column, east reset synchronizer
=========================================================================

Run top-7 missed placement by 61.2 ps on ``ill_valid``, whose reset gate came from the core
reset synchronizer at the west end, and by 15.7 ps on the status gate, which made the same
trip east and back. The tile's ``kl_*`` pins also took 738 of an 800 ps budget, because one
loader at the west end drove all 16 tiles in one cycle (``top_place_timing.rst``).

RTL changes
-----------

- The core reset reaches the west, middle and east units and each column through one
  register each, so every part leaves reset in the same cycle, one edge later than before.
- A second core reset synchronizer at the east end gates ``ill_valid`` without a clock.
- Kernel pieces pass a register beside each column, and the piece select is copied for each
  kernel SRAM. ``kl_*`` now arrives at the tile pins at 239 ps, so the tile's budget went back
  to 30% of the period.
- The plane-end event and the busy level reach the status counters from registers.

The bench passed all 12 runs on two seeds; the zones plane takes 8,183 cycles (was 8,182),
because the parity of the idle beats after reset moved.

Placing the east synchronizer
-----------------------------

The placer put the east synchronizer beside the west one, at x = 71 um, so ``ill_valid`` still
missed by 46.1 ps in a trial placement. Three ways were tried to hold it east:

.. list-table::
   :header-rows: 1

   * - run
     - method
     - result
   * - top-8
     - an inclusive placement region at the east end of the spine for its flops
     - global placement diverged: overflow stayed at 0.85 from iteration 340 and ended in
       ``GPL-0305`` (invalid step length) at iteration 2,910
   * - top-9
     - the flops moved beside ``ill_valid`` after global placement
     - -356.2 ps: the gate logic stayed where the flops had been, so the path crossed the
       die twice
   * - top-10
     - the flops fixed on free sites beside ``ill_valid`` before global placement
       (``flow/top_anchor.tcl``)
     - +30.1 ps, met; the placer pulled the gate logic after them

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top-7
     - top-10
   * - setup WNS (ps)
     - -61.2
     - +30.1
   * - setup TNS (ps)
     - -76.9
     - 0
   * - hold WNS at FF, ideal clocks (ps)
     - -10.1
     - -17.0
   * - cells
     - 26,665
     - 29,316
   * - scan flops
     - 6,191
     - 7,310
   * - die (um)
     - 602.82 x 181.82
     - 590.82 x 178.82

The worst path of top-10 runs from ``ill_ready`` to an ``ill_data`` register (the skid pop),
inside the 470 ps budget. The 1,119 added flops are mostly the per-column kernel-piece
stage. Hold is judged after the clock tree.
