Ioran-PSF plan
==============

Ioran-PSF is the point-spread synthesizer of the projector's light-steering processor. For each color plane it scatters every steering-region intensity through that region's measured 16 x 16-tap kernel into a 480 x 270 illumination map on an 8-pixel region pitch, so every pixel away from the top and left edges sums four overlapping kernels. It runs at 1.0625 GHz (941.18 ps) on ASAP7 and is built as one hardened tile (psf_tile), placed 16 times, under a top level (psf_top) that holds the control, the spine logic and eight SRAM macros. What the block does at its ports is specified in the interface note. This note gives how it is built and why the sizes and margins are what they are.

Figures marked "estimate" are planning figures. The runs that replace them are listed in ``runs/README.rst``.

Data flow
---------

- Region words enter at the west edge, four regions a word. The top splits each word into regions, looks up the kernel slot and issues one region every 4 cycles.
- Each region is processed in a slot of 4 beats. A beat's intensity, column and phase are broadcast down the spine to all 16 tiles, which receive it in the same cycle.
- Tile r owns kernel row r. In beat c of region j, its lane l multiplies the intensity by tap 4c+l and adds the product into map column 8j+4c+l of its accumulation register file. Tile r therefore builds map row 8i+r of region row i.
- Tiles 0 to 7 finish map rows 8i to 8i+7. Their retired sums are rounded, saturated and packed into output words, two columns of eight rows each, and leave at the east edge.
- Tiles 8 to 15 build the upper half of the next band (map rows 8i+8 to 8i+15). Their partial sums go to a ping-pong line buffer in the spine and come back one region row later as the seeds of tiles 0 to 7.

Tile
----

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - pins
     - use
   * - rst
     - Clears the pipeline's valid bits and the active-copy flag (rt_valid is low after the first reset edge). It keeps the register file and both kernel copies, so the top seeds groups 0 and 1 and loads a kernel before the first region.
   * - adv
     - bc_* and sd_* are read only at advancing edges (adv high). kl_* are read at every edge. rt_valid and rt_data hold while adv is low.
   * - kl_valid, kl_index, kl_data
     - kl_index p (0 to 2) writes bits 64p+63:64p of the shadow row, and tap n of a row is bits 12n+11:12n. A piece written at the edge that captures a swap beat goes into the copy that becomes active.
   * - rt_valid, rt_data, sd_valid, sd_data
     - In beat c of region j, rt_data bits 23:0 hold column 8j+2c and bits 47:24 column 8j+2c+1. sd_data holds the same columns of group j+2. A beat with sd_valid low writes no seed.
   * - bc_valid, bc_column, bc_phase, bc_intensity, bc_swap
     - A beat with bc_valid low still carries bc_column and bc_phase, and with sd_valid high it writes the seeds of group bc_column+2. The top's seed-only slots after reset use columns 58 and 59.

Pipeline
~~~~~~~~

Counting advancing edges from a beat at the tile's broadcast pins in cycle t:

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - stage
     - cycle
     - work
   * - S0
     - end of t
     - broadcast registered inside the tile; a swap beat exchanges the kernel copies
   * - S1
     - t+1
     - tap select, the 12 partial-product rows reduced to a carry-save pair (the rounding constant rides in a free bit), register-file read of the four lane entries, bypass from S3
   * - S2
     - t+2
     - one 22-bit add that gives the rounded product
   * - S3
     - t+3
     - 24-bit add and write-back (the accumulate loop)
   * - S4
     - t+4
     - retire read of two entries, seed write of two entries, retired sums registered to the tile outputs

The seed for a beat arrives at the tile pins in cycle t+3 and is written at the end of t+4. The retired sums are at the tile pins in cycle t+5.

Accumulation register file
~~~~~~~~~~~~~~~~~~~~~~~~~~

- N entries of 24 bits, entry = column mod N, N a multiple of 8 between 24 and 48 (N divides 480, so the modulo of a column equals that of its group taken modulo 60). Trial synthesis fixes N.
- Six read ports (four lane reads, two retire reads) and six write ports (four lane writes, two seed writes), built from scan flops and multiplexers only, with no latch and no timing exception.
- Each entry is one register group behind its own clock gate, enabled by the advance and any write that hits it. The write select drives the D pins.
- The lanes read in S1, two cycles before the add, so the N-to-1 read multiplexers are out of the loop. Region j in beat c reads the columns that region j-1 writes in beat c+2, and that write is in S3 exactly when the read is in S1. The bypass gives S2 the new sum, so it is taken on every region that follows another without a bubble. After a bubble the array is already current. The accumulate loop is therefore the adder, the bypass multiplexer into the S2 read register and the write select into the entry.
- During region j the tile seeds group j+2 (two entries a beat) and retires group j (two entries a beat) at the fixed stage S4, whatever slots follow. The live window is groups j-1 to j+2. With N = 24, group j+2 shares entries with group j-1, which was retired one slot earlier, so every N from 24 up works.
- Columns 480 to 487 fall off the map. They alias entries 0 to 7, which by then hold the next row's seeds, so lane writes to them are disabled.

Kernel row buffer
~~~~~~~~~~~~~~~~~

Two 192-bit copies of the tile's kernel row. The kernel loader writes the shadow copy in 64-bit pieces, and the swap flag on the first beat of a slot exchanges the copies as that beat is captured. The copy and phase select is registered at S0 once for each lane, because a single select register fanned out to all 64 tap multiplexers and cost about 140 ps of buffering in S1.

Top
---

- Region input. A register at the west pins and a two-word skid buffer. rgn_ready is registered, so one more word can arrive after the block stops taking them.
- Zone lookup at the take. The take of a plane-start word copies the zone table. Each word looks its slot up in that copy while it sits in the pin register, and carries the slot and the enable as taken through the skid buffer, so a table or CTRL write presented after the take cannot reach the plane. The plane stays open, with rgn_ready up, until the engine completes it.
- Unpacker. Applies the input rules of the interface note to the word at the head of the skid buffer, with the slot and enable that it carries.
- Issue control. Issues whole slots of 4 beats. When no region is ready or its kernel is not loaded, it issues a bubble of 2 beats and looks again. Bubbles of 2 beats keep the wait for the next slot to at most one cycle, which holds the broadcast within 6 stages of the input pin register.
- Broadcast. Intensity, column, phase and flags travel down the spine through registered stages and reach all 16 tiles in the same cycle, at most 6 register stages after the input pin register.
- Kernel loader. Loads the kernel of every new slot, and of the first word of every plane, from the four kernel SRAMs in parallel into the tiles' shadow copies. The pieces pass a register beside each column on their way to the tiles. A load takes 9 cycles from the first SRAM read to the last piece in the tiles, and a slot lasts 16, so it looks one word ahead and a zone change on every word costs no bubble. It is not frozen by the advance.
- Line-buffer controller. Writes the retired partial sums of tiles 8 to 15 and reads the seeds of tiles 0 to 7, 384 bits a cycle each way.
- Output. Rounds and saturates the 16 retired sums of tiles 0 to 7, packs them into a 256-bit word and sends it through a skid buffer to the east pins. Every word is written into a skid entry, and the output register takes it from there, or from the engine in the same cycle when the buffer is empty. ill_ready therefore reaches only the output register's clock gate and the buffer's pointers, which sit at the east end, and never the entry clock gates, which spread over the east columns.
- Control. AXI4-Lite slave and registers on cfg_clk, status bits and counters in the core domain.
- Clock divider, reset synchronizers and test control, each behind its own wrapper.

Flow control
~~~~~~~~~~~~

The only backpressure is ill_ready. The output skid buffer derives an advance from its fill level. The advance is registered and sent with one fixed latency K to every engine register of the top and to every tile, which then freeze in the same cycle through their clock gates. ill_ready is seen one cycle late and the advance takes K more edges, so the skid buffer holds at least K+2 words beyond the output register.

A macro's read data are valid for one cycle only. An engine SRAM read is therefore issued only at an edge that is followed by an advancing edge, using the advance one stage early. The kernel loader and the kernel window are outside the frozen engine.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - organisation
   * - kernel store
     - fakeram_256x128
     - 4
     - SRAM k holds kernel rows 4k to 4k+3 of all 36 slots, 6 words a slot at address 6s+b
   * - line buffer
     - fakeram7_256x256 and fakeram_256x128
     - 2 banks of one each
     - one bank word is 384 bits, 16 partial sums of 24 bits (8 tiles by 2 columns)

All are single-port and clocked by core_clk. The kernel SRAMs are shared between the loader and AXI accesses. An AXI write of 32 bits is a read-modify-write of the 128-bit word because the macro has no write mask.

Word w of region row i (columns 2w and 2w+1) is stored in bank w mod 2 at address 128*(i mod 2) + w/2. In every cycle one bank is written and the other is read, because the seed read and the retire write of a slot are 7 beats apart and every bubble has an even number of beats, so the two always fall on beats of opposite parity. The row bit of the address keeps the previous row until it is read.

We use our own behavioural models of the macros, because the shipped ones OR new data into old. Read data are valid for one cycle after a read edge and unknown otherwise.

Clocks, resets and test
-----------------------

- core_clk is the only clock input, at the middle of the south edge, so the tree root sits at the centre of the spine.
- cfg_clk (531.25 MHz) is core_clk through an integrated clock gate at the clock root. The gate's enable is a phase register that toggles every core cycle, so the gate passes every other core pulse: cfg_clk rises with core_clk and is high for one core high phase in every two core cycles (25% duty cycle). In test mode the gate's test enable passes every pulse. The SDC defines cfg_clk on the gate output as a generated clock with edges 1, 2 and 5 of core_clk. It is forwarded on the west pin cfg_clk, and the AXI4-Lite ports are timed against it there.
- The phase register is high in exactly the core cycles that end on a rising edge of cfg_clk, and gives the core side its cfg phase.
- The clocks are synchronous, so paths between them are one-cycle paths. A core-domain event can last one core cycle and fall between cfg edges, so status bits and counters are core-domain levels that the AXI read path samples. A cfg-domain request is taken exactly once by the core side, in a core cycle that ends on a cfg edge. Kernel-window read data are held in a core-domain register until the cfg side takes them.
- Each reset is asserted asynchronously and released through a three-stage synchronizer. Every other register is reset synchronously from a registered copy of the synchronizer output, because the scan flops of ASAP7 have no asynchronous reset, and because the output asserts at any moment of a cycle. A reset that acts only at a clock edge cannot disturb an SRAM write inside its setup window, and a register that the other domain reads changes only at its own edges. The synchronizer outputs themselves only gate the ready and valid outputs low without a clock.
- The core reset reaches the engine through one register for each part of the die (west end, middle, east end and each column), so every part leaves reset in the same cycle, and the tiles through one more register each. The control has a core copy and a cfg copy that load the synchronizer's middle stage, so they are released with the synchronizer output and an access in the first cycle after a reset is answered normally. The cfg reset reaches the core side (ctrl_enable, the kernel window's request) only through a core_clk copy. ill_valid is gated by a second core reset synchronizer at the east end, because the gate from the west synchronizer crossed the die inside the output budget.
- The three stages of each synchronizer are the only flops that are not scan flops, because every stage must clear without a clock and no scan flop of the kit has an asynchronous reset.
- The divider's phase register is reset only while both resets are asserted, so cfg_clk stops only then.
- Full scan. Block chains scan_in[k] to scan_out[k] on the south edge, each through tile k and then a segment of the top, so that each tile's scan input keeps its RTL driver. The top's flops join the chain of the nearest tile, and within a segment the core flops come first and the cfg flops last, so a chain crosses between the clock domains at most once (``flow/top_scan_stitch.tcl``). Where a chain leaves its tile for the top's flops, a lockup latch on the tile's clock pin, transparent while the clock is low, holds the tile's bit for half a period, since the tile's last flop clocks inside the tile, up to 180 ps after its pin. test_mode opens the divider's gate, so that the cfg domain runs on core_clk, and bypasses the reset synchronizers. scan_en drives the scan multiplexers and the test enables of the clock gates. Shift runs at 100 MHz.
- Every register is a scan flop behind an integrated clock gate, except the reset synchronizers' own stages.

Levels, modes and corners
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - names
   * - levels
     - psf_tile (hardened, 16 copies), psf_top (the block)
   * - clocks
     - core_clk, cfg_clk
   * - modes
     - func (test_mode 0, scan_en 0), shift (test_mode 1, scan_en 1, core_clk 10 ns)
   * - corners
     - SS (0.63 V, 100 C) for setup and hold, FF for hold, TT for power

Floorplan
---------

Tile
~~~~

The tile is square at 52% utilization. The plan's estimate of 26,000 cells at about 0.12 um2 each gave a core of 6,000 um2, 77.5 um on a side. The placed tile at N = 48 holds about 2,010 um2 of cells and taps (run tile-7 in ``runs/``). Its clock tree, about 1,900 hold buffers (mostly on the scan links of the register file) and routing repair took the first routed tile to 2,260 um2 (run tile-9), which needs a core of 4,345 um2, 65.9 um on a side. The die is therefore 68.0 um square with the core 1.08 um inside each edge, and the placed tile sits about six points below 52% before the tree. All tile pins are on the edge that faces the spine. Tiles route M1 to M5, with M1 and M2 rails and M5 straps as their supply pins.

Top
~~~

- Two rows of eight tiles. The lower row (tiles 0 to 7, west to east) is placed R0 and the upper row (tiles 8 to 15) MX, so tile r+8 sits above tile r and every tile's pins face the spine. The column pitch is 77.76 um, a multiple of the site width and of the M5 to M7 track pitches, so every tile's M5 tracks line up with the top's, and the channels between tiles are 9.76 um.
- The spine between the rows is 45 um tall. Runs top-15 to top-21 had 60 um, because a 45 um spine overflowed in global routing while the router still counted the tile abstract's M5 blockage against M6 (``runs/top_routing.rst``). With that fixed, the 45 um spine of the top-22 trial kept 6 overflows after ten of the router's extra iterations, near the narrow line-buffer SRAMs below the upper tiles (``runs/top_closure.rst``). The macros are 84 um tall unrotated, so they stand rotated by 90 degrees (84 um wide, 16.7 or 33.3 um tall). West to east: kernel SRAMs 0 and 2, line-buffer bank 0, bank 1, kernel SRAMs 1 and 3. The line buffer is central to the columns that it serves, and each kernel SRAM sits on the side of the tiles that it feeds. Bank 1's wide SRAM stands 1.08 um (four rows) below the middle of the spine, because its 512 data pins face the upper tiles and the strip on that side was the spine's fullest in top-25, where detailed routing failed (``runs/top_spine_strip.rst``).
- With a 68.0 um tile, 10 um channels, a 45 um spine and a 2.16 um margin, the die is 8 x 68.0 + 7 x 10 + 4.3 = 618.8 um wide and 2 x 68.0 + 45 + 4.3 = 185.8 um tall (each with half a micron for snapping to rows and sites), 114,989 um2 with an aspect of 3.33. The tiles on their 77.76 um pitch leave 2.2 um more at the east end than at the west.
- The top logic lies in the spine beside the macros: input, AXI and control at the west end, output packing at the east end, and each column's broadcast, seed and retire registers beside that column.
- Layers: top signals route up to M7 and cross the tiles on M6 and M7. M8 and M9 carry the top's power mesh. West and east pins use M4 and M6, south pins M5 and M7.
- Power: an M8 and M9 mesh with via stacks to the tiles' M5 straps, to the spine grid and to the SRAMs' M4 supply pins. Each stack has at most eight cuts a layer at a 78 nm pitch, because the default arrays put V6 cuts 34 nm apart (the deck wants 45) and made M6 pads 1.0 um tall (at most 0.64 um allowed). Supply bumps are assumed on a 40 um pitch on M9, each a 16 um pad, and are given to sign-off as nine feed points along the strap under each pad. The static-drop limit of 3% per rail is split 1% to the tile and 2% to the top, since their drops add.

Clock tree
~~~~~~~~~~

- At the top, a built H-tree of BUFx16f cells runs from the root, which stands in the spine above core_clk's pin, through two levels to eight column taps in the row just above the lower tiles (``flow/top_clock.tcl``). Its branches are equal by construction, and the taps arrive within 2 ps of each other. The trunk nets are 0.16 um wide on M6 and M7, the next width of those layers' width table, since double width is an even multiple of the minimum width and illegal there.
- Beside each tap a branch of two buffers drives the column's two tile clock pins alone, the second stage one buffer beside each tile's clock pin. The tiles therefore clock one buffer after the tap, and the lower and upper tile of a column within 14 ps of each other (top-22 trial, 28 ps with one buffer beside the lower tile).
- The tap itself feeds the column's clock gates, free-running registers and SRAMs. Below the taps the tree builder builds the rest. A clock gate whose registers lie in several columns is copied into each further column, with the same enable and test enable, and every gate stands in the middle of its registers. Every gate is an ICGx4, because the tree builder sizes no gate and an ICGx1 put its registers up to 100 ps behind the tile flops. The SRAM clock pins are left out of the tree build. Afterwards each SRAM gets a buffer of its own at its clock pin, fed from its column's tap, and delay buffers ahead of it until it clocks at most 95 ps before the latest tile flop. Its input registers clock within 70 ps of that flop, so the macro's 50 ps of hold is met at the fast corner with few hold buffers.
- After the build, every spine register or SRAM that clocks more than 80 ps before the tile flops' latest arrival (the tile clock pins plus the tile view's max_clock_tree_path) moves behind a delay buffer on its clock net, a round at a time (``flow/top_clock_after.tcl``). The top-22 trial took 37 buffers in four rounds.
- The tile's tree is a plain tree from its pin, on M4 and M5. Its insertion delay at the slow corner is about 200 ps (tile-9), more than the 150 ps first assumed.
- core_clk budget: 595 ps from the block pin to any flop and 100 ps of skew over both levels. At the tree stage of top-23 (SS, placement parasitics) the tile pins are at about 303 ps, and the sinks of both levels lie at 463 to 595 ps, a skew of 132 ps, the latest in the spine of columns 4 and 5 (estimates, ``runs/top_closure.rst``, to be replaced by the routed report). Routed arrivals of top-21 came out about 80 ps earlier than its estimate.
- cfg_clk: the divider's gate and its phase register stand FIRM beside the root, with the inverter between them. The gate is clocked from the root and the phase register from its column's tap, like the registers that it feeds. The register's output reaches the gate's enable while the gate's clock is high, when the gate's latch is closed, so the gate takes it at the next rising edge. The register's other loads, the cfg phase logic, hang behind a buffer of their own. Neither is on the clock path, so repair may buffer them. A chain of buffers at most 100 um apart carries the gate's output straight to the middle of the cfg registers, where the tree builder starts. The trial of the gate through the tree stage put the cfg registers at 381 to 482 ps at SS with placement parasitics, about 240 ps earlier than top-18 and level with the core registers at the west end (mean 468 against 474 ps). The root is at about 90 ps, the gate adds about 35 ps, the trunk about 200 ps and the cfg tree with its clock gates about 190 ps, so the 420 ps limit is still not met. A gate fed from the west column's tap would gain only about 25 ps, because the H-tree takes nearly as long to the west end as the trunk.

Timing budgets
--------------

- Usable period for a register-to-register path at SS: 941 ps less 30 ps of setup uncertainty, 5% derate on the data path and the clock-to-output and setup of the flops leaves about 820 ps of logic and wire (estimate).
- Accumulate loop: 24-bit add, bypass multiplexer and six-way write select, estimated at 350 ps in LVT.
- Region input: 941 less the 376 ps input delay leaves 565 ps inside for the input pin register. Illumination output: 471 ps from the clock to the pin. AXI4-Lite: 847 ps each way of the 1,882 ps cfg_clk period, leaving 1,035 ps inside. ill_ready reaches the output register's enable and the skid pop within its 471 ps.
- Broadcast: the longest hop between broadcast registers is about 240 um, which fits a cycle on M6 with one repeater level. The stage count is the same for every tile.
- Line buffer: the 384-bit write and read paths converge on the central macros from up to 360 um away. Each column has a register beside it and the bank has one beside its pins. The bank registers of each column have their own clock gate, enabled by that column's advance register, because one advance register could not reach gates across the spine in time (top-18 missed setup by 285 ps there).
- The SRAMs' clock-to-output (218 ps) carries a 10% derate because they have only a typical view. Their read data are registered right at the macro.
- Kernel SRAMs: the four macros stand at both ends of the spine. Each has its own address and enable registers, which synthesis keeps apart, and its own copy of the kernel window's lane, data and strobes. A kernel-window write merges beside the macro, registers the merged word and writes it one cycle later, because the merge from the central window registers missed setup by 128 ps in a single cycle (top-20).
- SLVT cells are at most 25% of the cells at each level. Flops and clock buffers are LVT.

Size
----

The tile was planned at about 26,000 cells and the top at about 14,000 of its own. The register file moves the tile's size most. Trial synthesis counted the cells for N = 24, 32, 40 and 48 (10,560 to 14,374 cells, ``runs/tile_size.rst``), so every accepted depth falls well short of the plan, and N is set to 48, the nearest. No logic is added to reach the planned size. The top came out larger than planned, mostly because of the output skid buffer (5 words of 256 bits) and the registers by column. The placed counts are in the runs.
