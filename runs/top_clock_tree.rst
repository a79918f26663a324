Top clock tree trials
=====================

The top's tree is our own from the root to the eight column taps (``flow/top_clock.tcl``),
and the tree builder works only below the taps, on the nets that the script lists. Each trial
below ran the script and the tree builder on the placed top of run top-10, in a session of its
own, and read latencies at the slow corner with estimated wires. They are estimates: the
routed figures come from the insertion-delay report of the final layout.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - taps (ps)
     - tile pins (ps)
     - spine flops, max (ps)
     - cfg flops (ps)
   * - A
     - trunk drawn, tap buffers marked as timing cells
     - 437
     - n/a
     - 2,505 (a gate behind an unbuilt tap)
     - n/a
   * - B
     - tap buffers left unmarked
     - 378 to 437
     - n/a
     - 1,341
     - n/a
   * - C
     - trunk and divider cells FIRM
     - 254 to 256
     - 444 to 1,215 (placed-tile view)
     - 1,348
     - 703 to 815
   * - D
     - views of the routed tile (tile-9)
     - 254 to 256
     - 329 to 462
     - 955
     - 701 to 816
   * - E
     - tile branches, gates copied by column, cfg trunk
     - 258 to 260
     - 264 to 275
     - 526
     - 572 to 689

What each trial showed:

- A. The tree builder skips a net whose driver it takes for a clock buffer
  (``CTS-0105 Net "clock_tap_4_out" already has clock buffer clock_tap_4. Skipping...``), so
  every tap drove its column unbuffered.
- B. The tree builder moves the driver of each net it builds towards that net's sinks. It took
  tap 0 from x = 34 um to 133 um and the cfg mux back to the west end, whose test input then
  loaded the root net with 275 um of wire. Trunk and divider cells are now FIRM on the site
  grid.
- C. With the cells held, the H-tree's eight taps arrive within 2 ps of each other. The tiles
  still read 300 fF at their clock pin from the placed tile's view.
- D. The tree builder put the two tiles of each column on a macro tree below the tap and added
  60 to 200 ps ahead of them. Gates whose registers span several columns hung deep trees across
  the spine (``u_column_7.u_piece_upper_gate`` stood in column 5, 222 ps from GCLK to its
  first buffer).
- E. Each column's tiles get a branch of their own beside the tap, outside the tree builder's
  list, so they clock at the tap time and their own 200 ps brings their flops level with the
  spine registers. Every clock gate moves to the middle of its registers, with a copy of the
  gate in each further column (48 copies).

Open after trial E
------------------

- cfg_clk reaches its registers at 572 to 689 ps, against 420 ps. The root is at 87 ps, the
  divider's gate, register, inverter and mux take the mux output to 310 ps, and the 280 um to
  the west end and the cfg tree add the rest. The plan's estimate of 385 ps counted about 100
  ps less for the divider and the wire.
- The SRAM clock pins hang on their column's register tree at 363 to 414 ps, ahead of the
  spine registers that feed them.
- Hold between the two clocks: with cfg registers 100 to 300 ps behind core registers, the
  paths from core to cfg need hold repair.
