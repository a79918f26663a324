Ioran-PSF interface
===================

Ioran-PSF turns a stream of steering-region intensities into the illumination map that the phase modulator puts on the primary modulator, one color plane at a time. This note gives what is seen at the block's ports and registers, fully enough to verify the block from. The reference model in ``model/psf_model.py`` implements the function rules below bit for bit.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 52

   * - port
     - dir
     - width
     - edge
     - description
   * - core_clk
     - in
     - 1
     - south
     - the only clock input, 1.0625 GHz
   * - core_rst_n
     - in
     - 1
     - west
     - core-domain reset, asserted low asynchronously, released through a synchronizer
   * - rgn_valid
     - in
     - 1
     - west
     - a region word is offered
   * - rgn_ready
     - out
     - 1
     - west
     - the block takes the word on this edge (registered)
   * - rgn_data
     - in
     - 72
     - west
     - region word, see below
   * - ill_valid
     - out
     - 1
     - east
     - an output word is offered (registered)
   * - ill_ready
     - in
     - 1
     - east
     - the receiver takes the word on this edge
   * - ill_data
     - out
     - 256
     - east
     - output word, see below (registered)
   * - cfg_clk
     - out
     - 1
     - west
     - forwarded AXI clock, core_clk divided by two at a 25% duty cycle (core_clk in test mode)
   * - cfg_rst_n
     - in
     - 1
     - west
     - AXI-side reset, asserted low asynchronously
   * - s_axi_aw*, s_axi_w*, s_axi_b*, s_axi_ar*, s_axi_r*
     - 
     - 
     - west
     - AXI4-Lite slave on cfg_clk: 16-bit address, 32-bit data, wstrb, no prot
   * - scan_en
     - in
     - 1
     - south
     - scan shift enable
   * - test_mode
     - in
     - 1
     - south
     - test mode: cfg_clk follows core_clk, reset synchronizers are bypassed
   * - scan_in
     - in
     - 16
     - south
     - scan chain inputs
   * - scan_out
     - out
     - 16
     - south
     - scan chain outputs

Every transfer on a valid/ready pair happens on a rising edge at which both are high. The block's valid, ready and data outputs come straight from registers (the ready and valid outputs then pass an AND gate with the reset state). Its valid and ready inputs (rgn_valid, ill_ready, s_axi_awvalid, s_axi_wvalid, s_axi_arvalid, s_axi_bready, s_axi_rready) act in the cycle in which they are seen. While ill_valid is high and ill_ready is low, ill_valid and ill_data hold. rgn_valid may fall, and rgn_data change, before the word is taken.

Function
--------

Geometry
~~~~~~~~

- The map is 480 columns by 270 rows. Regions lie on an 8-pixel pitch, 60 across (column index j, 0 to 59) and 34 down (row index i, 0 to 33).
- The kernel of region (i, j) covers map rows 8i to 8i+15 and columns 8j to 8j+15, clipped to the map. Tap n of kernel row r lands on pixel (8i+r, 8j+n).
- A kernel slot s (0 to 35) holds 16 rows of 16 unsigned 12-bit taps. A region uses the slot that the zone table gives for its color and zone.

Arithmetic
~~~~~~~~~~

- Intensity I is a 16-bit unsigned integer. A tap t is an unsigned fraction t/4096.
- Each product is rounded half-up to 6 fraction bits, ``p = (I*t + 32) >> 6``, which fits 22 bits.
- A pixel sum S is the exact sum of the products of every kernel that covers the pixel. At most four kernels cover a pixel, so S fits 24 bits (at most 16,772,864).
- The output pixel is ``min((S + 32) >> 6, 65535)``.
- Map rows 270 and 271 are sent as zero. Rows 272 to 279 and columns 480 to 487 do not exist and are never sent.

Region words
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits of rgn_data
     - field
   * - 15:0
     - intensity of region 4k (leftmost)
   * - 31:16
     - intensity of region 4k+1
   * - 47:32
     - intensity of region 4k+2
   * - 63:48
     - intensity of region 4k+3
   * - 67:64
     - zone (0 to 11)
   * - 69:68
     - color (0 to 2)
   * - 71:70
     - start code: 00 none, 01 row start, 11 plane start, 10 reserved

A row is 15 words (60 regions) and a plane is 34 rows (510 words). The four regions of a word share its kernel slot, ``zone_table[color*12 + zone]`` in the copy of the table that its plane took. A word with color 3 or a zone of 12 to 15 uses slot 0 and raises BAD_SLOT.

Input rules
~~~~~~~~~~~

The block is either between planes or inside a plane at row i, word k of the row. It starts between planes after a core reset. A plane begins when its plane-start word is taken at the port. That take copies the zone table for the whole plane, and the plane runs to its end if ENABLE was 1 at the take.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - start code
     - effect
   * - 11 plane start
     - If a plane is in flight and incomplete, its current row is padded to 15 words with zero-intensity words (raises SHORT_ROW if a word was padded in that row) and its remaining rows with zero rows (raises SHORT_PLANE if a row was padded). The word is then word 0 of row 0 of a new plane. A plane start taken while ENABLE is 0 pads a plane in flight as usual. Its own plane then waits, with the start word taken, until ENABLE is set.
   * - 01 row start
     - Between planes, the word is dropped (OUTSIDE_PLANE). Inside a plane, the current row is padded to 15 words (SHORT_ROW if a word was padded). If that row was row 33, the plane is complete and the word is dropped (OUTSIDE_PLANE). Otherwise the word is word 0 of the next row.
   * - 00 none
     - Between planes, the word is dropped (OUTSIDE_PLANE). Inside a plane with the current row already full, the word is dropped (LONG_ROW). Otherwise it is the next word of the row.
   * - 10 reserved
     - The word is dropped (RESERVED_CODE), with no other effect.

- A plane is complete when word 14 of row 33 is taken or padded. Its 8,160 output words then leave the block without any further input.
- The four output words of columns 8j to 8j+7 of a row leave as soon as region j of that row has been processed, without waiting for the rest of the row. A plane left short with no following plane start stays in flight, and its output stops after the last region taken, until a plane start pads it.
- Only a word that is taken into a plane looks up a slot, so a dropped word never raises BAD_SLOT. Padded words look up no slot.
- A row start that ends an incomplete row 33 raises SHORT_ROW and OUTSIDE_PLANE. A plane start over an unfinished plane raises SHORT_ROW for its current row only and SHORT_PLANE if whole rows were padded. A plane start word with a bad color or zone is taken and raises BAD_SLOT as well.
- A padded word has zero intensity, so it adds nothing to any pixel, whatever its slot.
- A dropped word still completes its handshake.
- ERRORS counts the words that raise at least one error bit, one count per word.
- A word raises its error bits and its ERRORS count when the engine reaches it, after every word taken before it.

Output words
~~~~~~~~~~~~

Word w (0 to 239) of region row i holds map columns 2w and 2w+1 of map rows 8i to 8i+7. The pixel of map row 8i+r and column 2w+k is ``ill_data[16*(8*k + r) +: 16]``, so bits 127:0 hold column 2w (row 8i in bits 15:0) and bits 255:128 hold column 2w+1. Words leave in the order of i and then w, and every plane gives exactly 8,160 words. The words of consecutive planes follow in order.

Throughput
~~~~~~~~~~

With rgn_valid and ill_ready held high, the block takes one region every 4 cycles, which is one word every 16 cycles, whatever the zones. A plane takes 8,160 cycles plus the pipeline latency from its first word to its last output word. The specification's bound is 8,300 cycles.

Clocks and resets
-----------------

- cfg_clk is core_clk with every other pulse removed at the clock root, and is forwarded on the cfg_clk pin. It rises with every second rising edge of core_clk and falls with the next falling edge, so it is high for half a core_clk period, 471 ps of its 1,882 ps period (25% duty cycle). The AXI4-Lite port is timed against its rising edge, and the AXI master must use that edge alone. The two clocks are synchronous.
- core_rst_n and cfg_rst_n are asserted asynchronously and released through three-stage synchronizers, each on its own clock. The cfg_clk divider is reset only while both resets are asserted, so cfg_clk runs through either reset alone. After power-up both resets are asserted together once.
- In test mode (test_mode high) the cfg domain is clocked by core_clk and the reset synchronizers are bypassed.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum length
   * - core_rst_n alone
     - 16 core_clk cycles
   * - cfg_rst_n alone
     - 16 cfg_clk cycles (32 core_clk cycles)
   * - both together
     - 16 cfg_clk cycles

These lengths cover the synchronizers, the registered reset of each tile, the longest kernel-window access and the AXI handshakes.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 18 41 41

   * - reset
     - clears
     - keeps
   * - core_rst_n
     - the engine and the tiles' pipelines, the kernel loader, the line-buffer controller, the output path (words in flight are lost), STATUS sticky bits, PLANES_IN, PLANES_OUT, ERRORS
     - CTRL, the zone table, the AXI slave, every SRAM's contents
   * - cfg_rst_n
     - the AXI slave, CTRL (ENABLE becomes 0), the zone table (to its reset values)
     - the engine, including the plane in flight and the zone table copy taken at its start, STATUS, the counters, the SRAMs

- No port accepts a transfer while the logic behind it is in reset. rgn_ready and ill_valid are low during a core reset. s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid and s_axi_rvalid are low during a cfg reset.
- Every SRAM control register is reset synchronously, so no SRAM write can be started or disturbed by the reset's asynchronous edge.
- A reset ends when its pin is released. After a core reset ends, the engine clears register-file groups 0 and 1 with two seed-only slots before its first region, and takes words again, waiting for a plane start. A word or an AXI access presented in the first cycle after a reset ends may wait for rgn_ready or for its AXI ready, and then completes normally (a kernel-window access with OKAY).
- A kernel-window access during a core reset completes with SLVERR and does not touch the SRAM. An access that is in flight when the core reset asserts completes with SLVERR and may or may not have written.
- During a cfg reset the core side finishes or cancels any kernel-window access in progress and clears its request and response state, so the first access after the reset returns its own data.

Registers
---------

The AXI4-Lite slave handles one transaction at a time. A write needs its address and its data, in either order or together, and answers on B. A read answers on R. Address bits 1:0 are ignored. Unmapped addresses answer SLVERR (read data 0), and so do writes to read-only registers, which have no effect. A write to STATUS answers OKAY. wstrb selects bytes in every writable register and in the kernel window, so CTRL.ENABLE is written through wstrb[0] and the STATUS sticky bits through wstrb[1]. A zone-table write is judged on the 32-bit value after the byte merge. Bits that the table does not list read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 12 44

   * - byte address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x50534601
     - identification
   * - 0x0004
     - CTRL
     - RW
     - 0
     - bit 0 ENABLE: the engine takes planes. Takes effect at the next plane boundary, the take of a plane-start word. While ENABLE is 0 between planes, the engine still handles a word taken while ENABLE was 1, and the one word that can be taken right after the word that ends the last plane. If that word is a plane start, its plane waits for ENABLE, and any other word is dropped at once with its error. Other words wait, and rgn_ready is low at the latest once the input buffer is full. Between planes a new ENABLE takes effect at once, and ACTIVE follows it.
   * - 0x0008
     - STATUS
     - RO, W1C
     - 0
     - bit 0 CORE_RESET (1 while the core domain is in reset), bit 1 ACTIVE (1 while a plane runs in the engine, and ENABLE between planes), bit 2 BUSY (a plane in flight or output words pending), bits 8 to 13 sticky error bits, write 1 to clear: 8 SHORT_ROW, 9 LONG_ROW, 10 SHORT_PLANE, 11 OUTSIDE_PLANE, 12 RESERVED_CODE, 13 BAD_SLOT
   * - 0x000C
     - PLANES_IN
     - RO
     - 0
     - planes started, 32 bits, wraps. A plane-start word is counted when its plane starts in the engine, that is, once the plane before it is complete, after any padding.
   * - 0x0010
     - PLANES_OUT
     - RO
     - 0
     - planes whose last output word has been sent, 32 bits
   * - 0x0014
     - ERRORS
     - RO
     - 0
     - words that raised at least one error bit, 32 bits
   * - 0x0100 + 4e
     - ZONE[e]
     - RW
     - e
     - e = color*12 + zone (0 to 35), bits 5:0 slot. A value above 35 is rejected with SLVERR and the entry is unchanged.
   * - 0x8000 + 0x1000k + 16a + 4w
     - KERNEL
     - RW
     - SRAM contents
     - 32-bit lane w (0 to 3, lane 0 is bits 31:0) of word a (0 to 255) of kernel SRAM k (0 to 3). A write is a read-modify-write of the 128-bit word.

Kernel memory layout
~~~~~~~~~~~~~~~~~~~~

Kernel SRAM k holds kernel rows 4k to 4k+3 of every slot. Slot s occupies words 6s to 6s+5. Concatenating those six words, word b at bits 128b+127:128b, gives 768 bits, in which row 4k+q (q = 0 to 3) is bits 192q+191:192q and tap n of the row is bits 12n+11:12n of the row. Words 216 to 255 are not used by the engine but can be read and written.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - kernel-window access and the kernel loader on one SRAM
     - The loader wins each cycle in which it issues a read. The window access is done in the next free cycle. A load reads for at most 6 cycles, so the access is delayed by a few cycles and always completes, also while ill_ready is low, because neither the loader nor the window is frozen by the output stall.
   * - kernel-window write to a slot in use
     - The SRAM changes at once. The tiles keep the copy that they loaded and use the new taps from the next load of that slot. Every plane loads the kernel of its first word, even if the slot is unchanged, so a rewritten slot applies from the next plane at the latest.
   * - write and read of one register in the same cycle
     - The write is done first, so the read returns the new value.
   * - zone-table write during a plane
     - The engine copies the table when it takes a plane-start word at the port, so a write presented after that edge applies from the next plane.
   * - CTRL write during a plane
     - ENABLE applies at the next plane boundary. A plane whose start word was taken while ENABLE was 1 is finished.
   * - W1C of a sticky bit and a new error of that kind in one cycle
     - The bit stays set. A word taken at or after the core_clk edge before the one at which s_axi_bvalid rises keeps its error bits. For an earlier word either outcome is allowed.
   * - kernel-window access and a core reset
     - SLVERR, as above.
   * - kernel-window access and a cfg reset
     - The access is finished or cancelled inside the block and no response is given. The next access returns its own data.
