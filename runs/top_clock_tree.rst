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

First tree builds in the flow (top-11 to top-13)
------------------------------------------------

The script went into the flow's tree stage on the top placed against the routed tile's views
(tile-9, then tile-10).

- top-11 stopped in hold repair after the tree::

      [INFO RSZ-0032] Inserted 8144 hold buffers.
      [ERROR RSZ-0060] Max buffer count reached.

  The worst endpoints were scan enables of cfg registers, with misses near 7.7 ns. The flow
  constraints gave scan_en ten core cycles of setup and nine of hold, but the hold multiplier
  counts cycles of the launching clock, so cfg registers got a hold check eight core cycles
  late. scan_in, which feeds only shift paths too, had no multicycle at all. Both now have it,
  with a hold multiplier of 8 towards cfg_clk, and repair may add up to 40% new buffers.
- top-12 built the tree with the tile at 68 um. Before repair, setup was -350.6 ps and hold
  -552.8 ps with 5,955 failing hold endpoints. Repair left setup at -241.0 ps
  (``u_output.read_pointer[2]``) and, after 1,176 hold buffers, hold at -479.9 ps on scan
  inputs. The hold buffers stood in chains of up to 40 ``BUFx2`` on paths inside the cfg
  domain, such as ``access_held`` to ``s_axi_rdata[24]``, launched by a generated clock on a
  gate with a tied enable. Such a clock starts with no latency at its gate, so after the tree
  it ran some 600 ps ahead of the cfg registers it feeds. The legaliser then failed
  (``DPL-0033``), because repair had resized the FIRM divider cells into each other; the
  trunk and divider cells now return to PLACED once the tree is built.
- top-13 reads copies of the sequential libraries whose clock gate passes a clock with its
  enable tied (``flow/mend_liberty.py``), as sign-off does, and defines no clocks on gates.

Global routing stops at the SRAM pins
-------------------------------------

Global routing of top-12 stopped in pin access::

    [ERROR DRT-0073] No access point for u_kernel_sram_1.u_macro/rd_out[0] (fakeram_256x128).
    [ERROR DRT-0073] No access point for u_line_bank_0_wide.u_macro/rd_out[0] (fakeram7_256x256).

Only ``rd_out[0]`` fails, on all eight SRAMs. Its 24 nm M4 pin is the one nearest a corner of
the macro, beside the end of the first VSS strap. Trials in scratch sessions on the top's tree
database, each running pin access alone:

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - via in pin allowed on M4 and M5
     - fails
   * - macro at MXR90 or R270 in place of R90
     - fails
   * - macro at R0 (unrotated)
     - pin accessible
   * - pin shape extended 96 nm into the macro (database only)
     - fails
   * - all SRAMs moved by 12 nm, pins centred on M5 tracks
     - fails
   * - M4 blockage cleared 100 nm from the pin edge (database only)
     - fails
   * - first VSS strap shortened by 96 or 144 nm, with the blockage cleared (database only)
     - fails

The rotated floorplan therefore cannot be routed as it stands, and the top has no routed
database, GDS or sign-off run in this pass. The next step is to read the router's own account
of the pin (``detailed_route_debug`` on that pin), and failing a fix, to revisit the SRAM
orientation in the floorplan.

Tree with the mended libraries (top-13)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - after the tree stage
     - top-12
     - top-13
   * - setup WNS before repair
     - -350.6 ps
     - -141.9 ps
   * - hold WNS before repair
     - -552.8 ps
     - -405.0 ps
   * - hold endpoints failing
     - 5,955
     - 4,102
   * - hold buffers added
     - 1,176
     - 1,276
   * - setup WNS, hold WNS after repair
     - -280.4 ps, -375.4 ps
     - -64.1 ps, -218.0 ps

Estimated latencies of top-13 at the slow corner (placement wires): taps 268 to 270 ps, tile
pins 274 to 285 ps, spine registers up to 526 ps, SRAM clock pins 360 to 432 ps, cfg_clk mux
output 282 ps and cfg registers 548 to 664 ps.

Setup repair first reached +0.5 ps. Hold repair then worked mostly on scan inputs of links
between a cfg register and a core register (worst ``zone_table[213]`` at -367 ps), which the
flow times with the functional clocks although such a link shifts only in test mode, where
both registers take core_clk. Those hold buffers cost the setup slack back. The flow needs
its hold repair on scan links done with the shift-mode constraints (CR-2 in
``doc/design_review.rst``).

The scan shift check passed on the netlist of top-12's tree stage with the routed tile
(``make scan-shift``)::

    chain  0  u_tile_0   length  2836  top  653  inversion 0  PASS
    chain  7  u_tile_7   length  3289  top 1106  inversion 1  PASS
    chain  8  u_tile_8   length  3266  top 1083  inversion 0  PASS
    SCAN SHIFT PASS: 16 of 16 chains pass, 0 structure problems

Cause of the missing access points
----------------------------------

A small design holding one ``fakeram_256x128`` in an empty core reproduced the error in a few
seconds: unrotated, every pin is accessible, and at R90 or MYR90 ``rd_out[0]`` has no access
point. Copies of the abstract then showed the cause:

.. list-table::
   :header-rows: 1

   * - abstract
     - at R90
   * - as shipped
     - ``rd_out[0]`` fails
   * - first VSS strap starting 0.144 um from the pin edge
     - ``rd_out[0]`` fails
   * - M4 blockage starting 0.1 um from the pin edge
     - ``rd_out[0]`` fails
   * - both
     - ``rd_out[4]`` fails
   * - every supply strap at 0.144 um and the M4 blockage at 0.1 um
     - every pin accessible

The abstract starts its M4 supply straps 24 nm from the signal pins, at a 0.384 um pitch
against the pins' 0.288 um, and blocks M4 over the whole macro. Unrotated, a pin is reached by
an M4 wire leaving the edge. Rotated, it can only be reached by a via from M5, and every
pin beside the end of a strap (one in four) has no legal via. The router reports the first
such pin of each macro. The trials on the whole top above changed one strap or the blockage
alone, which is why none of them cleared it.

The top now reads copies of both SRAM abstracts written by ``flow/mend_sram_lef.py`` under
``build/lef``, with the straps and the M4 blockage pulled back from the pin edge, and
sign-off reads the same copies. This assumes that the memories keep that band free of M4,
which the shipped abstracts do not state. Run top-14 rebuilds the top with these copies.

Run top-14
----------

Run top-14 rebuilt the top from synthesis with the SRAM abstract copies. Its synthesis,
placement and tree stage gave the same figures as top-13 (setup -64.1 ps and hold -218.0 ps
after the tree's repair), and pin access passed on every SRAM pin. Global routing then
started with the resources below in use and needed extra iterations to remove overflow::

    M2         Horizontal    1158102        833201          28.05%
    M5         Vertical      1274072        926570          27.27%
    M6         Horizontal    1976351       1397072          29.31%
    M7         Vertical      3122640       2109921          32.43%
    [INFO GRT-0101] Running extra iterations to remove overflow.

After about 70 minutes it had reached extra iteration 22 of 30, each slower than the last, and the
run was stopped there at the end of this pass. Where the overflow lies is not known yet: the
congestion report is written only when global routing ends. The spine over the SRAMs, where
M6 is the only horizontal signal layer, is the first place to read.
