Ioran-PSF integration notes
===========================

Ioran-PSF is a hard block of 618.82 x 185.82 um (psf_top) for ASAP7, built for 1.0625 GHz. It holds 16 copies of the hardened tile psf_tile (68.0 um square) in two rows on a 77.76 um column pitch, a 45 um spine between them with the control logic and eight SRAM macros, and one power mesh on M8 and M9. These notes give what we expect the chip to provide at the block's boundary, and what the hand-off views assume. The function at the ports is specified in the interface note, and the build in the plan.

We name the run behind every figure. The latest finished top is top-37 (commit ``45772e8``) before its ECO stage, whose ECO stage did not give a better layout. Run top-40 of the current flow (commit ``5f06e55``) has not yet been finished. The clock figures and the open items below come from top-37 before that stage, finished and signed off at ``45772e8``. The hand-off views, the scan chains and the power figures were last written on top-36e, run top-36 (commit ``163aaff``) after its ECO stage, which remains the best complete layout. Both tops have the same floor plan, pins and macro positions, with the tile of tile-12, whose sign-off run passes. Top-40 keeps them, and only the spine's M5 supply straps moved, by a few nanometres, onto the M3 track grid.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/psf_tile`` and ``build/handoff/psf_top`` and then runs ``flow/check_handoff.py`` on them. The latest views were written from top-36e and tile-12 and pass that check. They are built from the committed files and are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - notes
   * - layout
     - ``6_final.gds``
     - the top's GDS contains the tile's layout. The SRAM cells are empty and must be replaced by the memory's own layout.
   * - abstract
     - ``psf_tile.lef``, ``psf_top.lef``
     - written by ``write_abstract_lef`` from the routed database
   * - timing
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - one corner a session, with the clock tree's insertion delay kept in the model. The views carry no power.
   * - netlist
     - ``6_final.v``
     - the top's netlist instantiates psf_tile and the SRAMs as black boxes
   * - parasitics
     - ``6_final.spef``
     - one extraction. The kit's rules hold one process corner, so the same SPEF serves the slow, typical and fast views, as it does in sign-off.
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``, ``LEVEL.common.sdc``
     - ``LEVEL.flow.sdc`` is the flow's own file and is not meant for timing the block

The check fails when a view is missing or cannot be read, when the views of a level disagree on the cell name, the pin names or directions (netlist, LEF, every Liberty corner, SPEF and GDS labels), or the outline (LEF SIZE against the GDS top cell's DIEAREA shape), or when an SDC names a port or pin that the netlist lacks. Note that the SDCs source ``sdc.tcl`` of the sign-off installation, which places every port budget at the mean clock arrival of the block's registers (see below). A reader without it must time those ports from the mean register arrival of core_clk, which the clock report gives at each corner.

Pins
----

Every signal pin is on the west, south or east edge. West and east pins use M4 and M6, and south pins M5 and M7. The tile's pins all face the spine on M5.

.. include:: integration_pins.inc

The map can be written again from any top with ``make pin-map PIN_MAP_DEF=... PIN_MAP_RUN=...``. The pins are placed with the floor plan and do not move in later stages. The table above comes from the final layout of top-36e.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - source
   * - core_clk
     - south, M7, x = 309.136 um, input
     - 941.18 ps (1.0625 GHz), 10 ns in shift mode
     - the chip
   * - cfg_clk
     - west, M4, y = 71.916 um, output
     - 1,882.36 ps (531.25 MHz)
     - core_clk through one clock gate at the block's clock root

- core_clk is the only clock input. Its pin is at the middle of the south edge, below the tree root in the spine.
- cfg_clk is forwarded to the AXI4-Lite master on the west edge. It is core_clk with every other pulse removed, so it rises with every second rising edge of core_clk and falls with the next falling edge. It is high for 470.59 ps of 1,882.36 ps, a duty cycle of 25%. The SDC defines it as a generated clock on the gate output with edges 1, 2 and 5 of core_clk. The master must use the rising edge alone.
- In test mode the gate passes every core pulse, so cfg_clk follows core_clk.
- The clock targets are 595 ps of insertion delay and 100 ps of skew for core_clk over both levels, and 420 ps and 80 ps for cfg_clk. The SDCs set no clock-pin slew limit.
- ``flow/checks/clock_report.py --rst`` writes a clock report for each run, with the insertion delay to the flops and to the SRAM clock pins, the skew, the slew at the clock pins, and the cfg_clk pin's offset from the cfg registers' mean arrival and its duty cycle at every corner. The pin's offset matters because the AXI ports are timed against the pin, not against the registers.
- On top-37 before its ECO stage the cfg_clk pin rises 34.6 ps before the cfg registers' mean arrival at the slow corner (397.3 against 431.9 ps), and its high time is 497.5 ps of 1,882.36 ps (26.4%). The full report of that run is the clock report (``doc/clock_report.rst``).

Resets
------

Both resets are active low, asserted asynchronously and released through three-stage synchronizers inside the block. They are timed against no clock. The SDCs bound each at one core period (941.18 ps, 10 ns in shift mode) from the pin, ignoring clock latency, with no hold check.

.. list-table::
   :header-rows: 1

   * - reset
     - pin
     - minimum length
   * - core_rst_n alone
     - west, M4
     - 16 core_clk cycles
   * - cfg_rst_n alone
     - west, M6
     - 16 cfg_clk cycles (32 core_clk cycles)
   * - both together
     -
     - 16 cfg_clk cycles

Both must be asserted together once after power-up. cfg_clk stops only while both are asserted. In test mode the synchronizers are bypassed and the tester drives both resets.

Port budgets
------------

The budgets below are the outside share of the cycle in functional mode (``signoff/psf_top.limits.toml``, set in ``constraints/psf_top.common.sdc``). Every minimum delay is 0. The core_clk budgets count from the block register nearest the mean clock arrival of core_clk, not from the pin. The AXI budgets count from the cfg_clk pin (clock cfg_clk_pin in the SDC).

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - budget, func
     - clock
     - load
   * - rgn_valid, rgn_data
     - in
     - 376 ps
     - core_clk
     -
   * - rgn_ready
     - out
     - 376 ps
     - core_clk
     - 4 fF
   * - ill_ready
     - in
     - 470 ps
     - core_clk
     -
   * - ill_valid, ill_data
     - out
     - 470 ps
     - core_clk
     - 8 fF
   * - s_axi_* inputs
     - in
     - 847 ps
     - cfg_clk at the pin
     -
   * - s_axi_* outputs
     - out
     - 847 ps
     - cfg_clk at the pin
     - 8 fF
   * - scan_en, test_mode, scan_in
     - in
     - 282 ps (30% of the period)
     - core_clk
     -
   * - scan_out
     - out
     - 282 ps (30% of the period)
     - core_clk
     - 8 fF

Every input is driven by a BUFx4_ASAP7_75t_R. The clock uncertainty is 30 ps for setup and 8 ps for hold, with 5% derates on cells and nets (10% on the SRAMs, which have a typical view only). In shift mode every port gets 30% of the 10 ns period (3 ns) against core_clk, and the AXI ports against the cfg_clk pin, which then carries core_clk.

Supplies
--------

The block has one supply pair, VDD and VSS, with their pins on the M9 straps of its mesh.

- M9 straps are 1.6 um wide, and each net repeats every 20 um, with VSS and VDD 10 um apart (``flow/top_pdn.tcl``). The supply pins are the M9 straps.
- M8 straps are 1.0 um wide and repeat every 8 um for each net, so every SRAM is crossed by both nets.
- Via stacks from M8 reach the tiles' M5 straps, the spine's M5 grid and the SRAMs' M4 supply pins. Each stack has at most eight cuts a layer at a 78 nm pitch.
- The static IR figures assume a bump on every 40 um of each rail's M9 straps in both directions, each a 16 um pad (``flow/bump_sources.tcl``, from the plan's Floorplan section). Sign-off feeds each bump as nine points 2 um apart along the strap. The bumps it used are listed in ``signoff/psf_top.sources.toml``.
- Of the 3% static drop allowed per rail, 1% is given to the tile and 2% to the top. The chip's package must feed the straps at least as densely for these figures to hold.

Scan
----

- Full scan with 16 chains, from scan_in[k] to scan_out[k] on the south edge, each through tile k and a segment of the top's flops. Shift runs at 100 MHz on core_clk.
- test_mode opens the cfg clock gate, so the cfg domain runs on core_clk, and bypasses the reset synchronizers. It changes only with the clocks stopped.
- scan_en drives the scan multiplexers and the test enables of the clock gates. It must be low in functional mode. The shift mode's SDC leaves it free, so shift and capture are both timed.
- Each chain has one lockup latch (``scan_lockup_k``, transparent while the clock is low) where it leaves tile k for the top's flops. It sits beside the tile's scan output and takes the tile's clock pin, so it closes before the tile's flops launch and passes their bit to the top half a period later. On top-36e, flat through both levels, the link from each tile's last flop into its latch has 128.3 to 132.1 ps of hold slack at the fast corner in shift mode. The chain enters its tile straight from the scan input port, so there is no latch on that side.
- The reset synchronizers' three stages are the only flops that are not scan flops.

The chain lengths below come from the scan shift check on the routed netlists of top-36e and tile-12 (16 of 16 chains pass, 42,952 scan flops, 2,183 in each tile and 8,024 in the top). Each chain runs through its tile first, then its lockup latch, then its segment of the top. A new layout of the top places its flops anew, so the split may change.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - of them in the top
   * - 0
     - 2,944
     - 761
   * - 1
     - 2,449
     - 266
   * - 2
     - 2,586
     - 403
   * - 3
     - 2,362
     - 179
   * - 4
     - 2,480
     - 297
   * - 5
     - 2,454
     - 271
   * - 6
     - 2,652
     - 469
   * - 7
     - 3,346
     - 1,163
   * - 8
     - 3,491
     - 1,308
   * - 9
     - 2,690
     - 507
   * - 10
     - 2,573
     - 390
   * - 11
     - 2,331
     - 148
   * - 12
     - 2,583
     - 400
   * - 13
     - 2,767
     - 584
   * - 14
     - 2,551
     - 368
   * - 15
     - 2,693
     - 510

The longest chain (chain 8) takes 3,491 shift cycles, 34.9 us at 100 MHz.

SRAMs
-----

The eight macros are the kit's fakeram_256x128 and fakeram7_256x256, single-port and clocked by core_clk. They stand rotated by 90 degrees with their 84 um side along the spine, so that their pins face the tiles that they serve.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - orientation
     - lower left (um)
     - pin edge
   * - u_kernel_sram_0.u_macro
     - fakeram_256x128
     - R90
     - 87.384, 75.624
     - south
   * - u_kernel_sram_2.u_macro
     - fakeram_256x128
     - MYR90
     - 87.384, 92.864
     - north
   * - u_line_bank_0_wide.u_macro
     - fakeram7_256x256
     - R90
     - 177.384, 75.864
     - south
   * - u_line_bank_0_narrow.u_macro
     - fakeram_256x128
     - R90
     - 267.336, 75.624
     - south
   * - u_line_bank_1_narrow.u_macro
     - fakeram_256x128
     - MYR90
     - 267.336, 92.864
     - north
   * - u_line_bank_1_wide.u_macro
     - fakeram7_256x256
     - MYR90
     - 357.384, 74.798
     - north
   * - u_kernel_sram_1.u_macro
     - fakeram_256x128
     - R90
     - 447.384, 75.624
     - south
   * - u_kernel_sram_3.u_macro
     - fakeram_256x128
     - MYR90
     - 447.384, 92.864
     - north

Positions are from the final layout of top-36e (the DEF writes the orientations as W and FE).

- The top and its sign-off read mended copies of the kit's SRAM abstracts (``flow/mend_sram_lef.py``). Their M4 supply straps start 0.144 um and their M4 blockage 0.1 um in from the pin edge, where the kit's start at 0.048 um and 0 um. Rotated, the pins can only be reached by a via from M5, and the kit's abstracts left no legal via beside a strap's end. This assumes that the real memories keep that band free of M4, which the shipped abstracts do not state.
- Rotated, the macros' M4 pins run across M4's preferred direction. The supply pins exceed M4's maximum width across that direction, and the signal pins are narrower than the minimum width in any orientation. Sign-off takes the SRAMs as black boxes, but a real memory placed this way needs pins drawn for that orientation.
- The SRAMs have a typical timing view only, so paths through them carry a 10% derate and their figures at the slow and fast corners are estimates.

Power
-----

The figures are sign-off's power at the bench workload (``test=workload``, seed 1) in functional mode at the typical corner, recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - level
     - power
     - run
     - contents
   * - psf_tile
     - 6.38 mW
     - tile-12
     - one tile
   * - psf_top
     - 201.69 mW
     - top-36e
     - the whole block: 173.10 mW in the macros, which are the 16 tiles at their own run's power and the eight SRAMs with the 5 mW and 8 mW that sign-off adds, and 28.58 mW in the top's own cells (clock 10.95 mW, registers 6.78 mW, logic 10.85 mW)

The top's figure counts each tile at 6.383 mW (16 x 6.383 = 102.13 mW), so the SRAMs take 70.97 mW. It is an estimate, because the SRAMs' power is only their Liberty figure and the added 5 mW and 8 mW, and the activity comes from a simulation without cell delays.

Open items
----------

The block is not signed off. What is open at the top is listed in ``signoff/pending`` and summarized, with the figures of the latest runs, in the Status section of the Ioran-PSF overview. The items that bear on integration are these:

- setup and hold: top-37 before its ECO stage misses setup by 98.0 ps at the slow corner and hold by 89.6 ps at the fast corner, inside the top; its ECO stage routed with no violation but left setup at -121.9 ps and hold at -220.0 ps at the fast corner in its own extraction, so it was not finished. Top-36e after its ECO stage missed setup by 83.0 ps and met hold at every corner, flat through both levels too
- slew on 334 pins at the slow corner before the ECO stage (134 on top-36e after it); the core_clk port register skew is met on top-37
- core_clk over both levels: insertion 610.2 ps against 595 ps and skew 253.2 ps against 100 ps on top-37, both set by column 5's spine registers, and cfg_clk insertion 452.3 ps against 420 ps; cfg_clk skew (60.3 ps) meets its target. Top-36e read 546.3, 180.0 and 427.3 ps
- IR drop is met on top-37 (1.68% on VDD, 1.50% on VSS), and its router left no marker; drc on sign-off's 236 windows found one VSS via of the power grid outside its M9 strap, which the finish stage now removes
- the SRAM abstract assumption and the pin widths of the rotated SRAMs (Known weaknesses, in the same section)

The hand-off views of top-36e carry its own misses: they are views of a layout that is not signed off.
