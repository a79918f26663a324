Plan review
===========

The plan was reviewed against the requirements before design work, and again later from a second reading of the plan. Each finding below was worked as a concrete case. The plan was changed as stated, and each finding has the test or run that covers it. Bench runs are named by their plusargs (``test=NAME``) in ``designs/psf_top.json``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - Columns 480 to 487 alias register-file entries 0 to 7. With only region (0, 59) lit at 65,535 and every tap 4,095, rows 8 to 23, columns 0 to 7 came out 65,519 instead of 0.
     - critical
     - Lane writes are disabled for columns 480 and above. Regions 58 and 59 seed groups 0 and 1 of the next row, with zero in a plane's first row.
     - ``test=lone_plane`` (that single region), random planes in every run against the bench's model, model test of the same case
   * - DR-2
     - Reads in two cycles, advance low in the third: the frozen stage behind the macro loses the first word and uses the second twice. Every ill_ready drop corrupted 16 pixels or a kernel piece.
     - critical
     - An engine SRAM read is issued only at an edge followed by an advancing edge. The kernel loader is not frozen at all.
     - ``test=backpressure`` (random ill_ready throughout, including kernel loads and line-buffer reads)
   * - DR-3
     - Retiring group j-1 in region j left the last group of a plane in the register files until the next plane. A lone plane gave 8,156 words.
     - major
     - A group retires at the fixed stage S4 of the region that completes it. Two seed-only slots after reset clear groups 0 and 1.
     - ``test=lone_plane`` (a lone plane then idle, then a plane then a disable, each counted to 8,160 words)
   * - DR-4
     - With a one-stage read, the bypass is never selected, so it is dead logic in the loop and its mutants survive.
     - minor
     - The register file is read in S1, two cycles before the add, so every region's overlapping reads take the previous region's result through the bypass.
     - bypass branch in the coverage report, tile assertions against a stale read, mutants on the bypass select
   * - DR-5
     - A registered ready input either sends a word twice or halves the rate.
     - critical
     - Valid and ready inputs feed the transfer logic directly. Data, valid and ready outputs stay registered.
     - ``test=backpressure``, ``test=single_drops`` (word counts), ``test=workload`` (throughput)
   * - DR-6
     - A core reset alone stopped cfg_clk and lost an accepted kernel-window write, so BVALID never came.
     - major
     - The divider is reset only while both resets are asserted, and the core reset does not reach the cfg domain. A kernel-window access during a core reset completes with SLVERR.
     - ``test=core_reset``
   * - DR-7
     - A one-core-cycle error pulse on the wrong phase missed every cfg edge. Kernel-window read data could be overwritten before the cfg side took them.
     - major
     - Status bits and counters are core-domain levels. Requests are taken once using the divider's phase. Window read data are held until taken.
     - ``test=errors`` (errors on both phases), ``test=axi`` (window reads during kernel loads)
   * - DR-8
     - Spine registers clocked 100 to 145 ps ahead of the tile flops, which needs thousands of hold buffers on tile inputs.
     - major
     - The tile's insertion delay is held to a window, and each column's spine registers and SRAM clock pins are built to the tap time plus that window.
     - flat timing across both levels at FF with the count of hold buffers in the top (first routed pass, not yet run)
   * - DR-9
     - cfg_clk from the west tap reached 535 ps against 420 ps.
     - major
     - The divider sits at the clock root, the generated clock is on the test mux after it, and the cfg tree has one buffer level plus its gates.
     - routed insertion-delay and skew report for both clocks (first routed pass, not yet run)
   * - DR-10
     - The output skid buffer was two words short, because ill_ready is seen one cycle late and the advance takes K more.
     - minor
     - At least K+2 words beyond the output register, with the advance taken from the fill level.
     - ``test=single_drops``, skid-buffer overflow assertion
   * - DR-11
     - The clock trunk was planned on M7, which is vertical.
     - minor
     - The trunk runs on M6 with double width and spacing, with risers on M7. Horizontal tile clock wires use M4.
     - routed clock report and spine congestion map (first routed pass, not yet run)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - SR-1
     - A plane on slot 0, a disable, new taps written to slot 0, an enable and another plane on slot 0: no slot change, so no load, and the tiles keep the old taps for the whole plane with no error.
     - major
     - The loader loads the kernel of the first word of every plane, even when the slot is unchanged, after the enable has taken effect.
     - ``test=rewrite``
   * - SR-2
     - An asynchronous core reset changes SRAM address bits inside the macro's setup window while write enable is still high, so an unaddressed kernel word is overwritten. cfg registers cleared at any moment were sampled by running core logic.
     - major
     - Every register other than the synchronizers' own is reset synchronously, so the SRAM controls change only at clock edges. The engine samples cfg registers only when it takes a plane start.
     - sign-off crossings check (the raw resets reach only the synchronizer chains), ``test=core_reset`` (SRAM contents read back after a reset in a kernel-window write)
   * - SR-3
     - Scan capture (test_mode 1, scan_en 0) was timed in no mode, while the cfg flops clock earlier than in func by the divider's delay.
     - major
     - The shift mode keeps test_mode at 1 and sets no case value on scan_en, so capture paths are timed and hold-repaired too.
     - shift-mode timing at SS and FF (constraints in place; first routed pass not yet run)
   * - SR-4
     - A cfg reset in mid-plane returned the zone table to its defaults at once, and the rest of the plane used the wrong kernels with no error bit.
     - major
     - The engine copies the zone table with each plane-start word and looks up only that copy. Table writes apply from the next plane.
     - ``test=cfg_reset``
   * - SR-5
     - A kernel read served by the core side, then a cfg reset: the held response survived, so the next read returned the old data and every later read was one behind.
     - major
     - During a cfg reset the core side finishes or cancels the access and clears its request and response state. The minimum cfg reset length covers the longest access.
     - ``test=cfg_reset``
   * - SR-6
     - A kernel-window read during a long output stall waited for ill_ready, because the frozen loader kept the SRAM. A system that reads the window before starting the receiver deadlocks.
     - major
     - The loader and the window are not frozen by the advance, and the loader has priority only in cycles in which it issues a read.
     - ``test=rewrite`` (window read during a stall of thousands of cycles)

The locked cell counts (52,000 for the tile and 28,000 for the top) are twice the planned sizes. They are ceilings that bound synthesis, and the planned sizes are reached by setting N at trial synthesis.
