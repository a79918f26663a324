Plan review
===========

The plan was reviewed against the requirements before design work, and again later from a second reading of the plan. Each finding below was worked as a concrete case. The plan was changed as stated, and each finding has the test or run that covers it. Bench tests are named as in the plusargs (``test=NAME``) of ``designs/psf_top.json``, where one run can hold several tests.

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
     - flat timing across both levels at FF with the count of hold buffers in the top (``flow/checks/flat_timing.tcl``). Run on the routed top-18 with the routed tile: hold -86.4 ps at FF on 377 endpoints. The worst 40 paths end at ``s_axi_rdata`` (core to cfg), at the line buffer SRAMs' inputs and at a few spine registers, and none at a tile input. The top holds 6,282 hold buffers, most of them placed by the tree stage's repair against the mixed-corner misses of CR-5 (``runs/top_routing.rst``). Run again on the routed top-20: hold -84.4 ps at FF on 783 endpoints, the worst from scan inputs into scan flops of the spine's retire registers, with 8,102 hold buffers in the top. Open.
   * - DR-9
     - cfg_clk from the west tap reached 535 ps against 420 ps.
     - major
     - The divider sits at the clock root, the generated clock is on the test mux after it, and the cfg tree has one buffer level plus its gates.
     - routed insertion-delay and skew report for both clocks (``flow/checks/clock_report.py``), run on the routed top-18: cfg_clk reaches its registers at 599.5 to 704.2 ps at SS with 104.7 ps of skew, against 420 ps and 80 ps, and core_clk at up to 548.9 ps with 465.1 ps of skew over both levels. On the routed top-20, with repair kept off the divider's output and a shorter trunk: cfg_clk at 490.5 to 596.7 ps with 106.2 ps of skew, core_clk at up to 560.1 ps with 478.0 ps of skew. Open (CR-1, CR-4).
   * - DR-10
     - The output skid buffer was two words short, because ill_ready is seen one cycle late and the advance takes K more.
     - minor
     - At least K+2 words beyond the output register, with the advance taken from the fill level.
     - ``test=single_drops``, skid-buffer overflow assertion
   * - DR-11
     - The clock trunk was planned on M7, which is vertical.
     - minor
     - The trunk runs on M6 with double width and spacing, with risers on M7. Horizontal tile clock wires use M4.
     - routed clock report and spine congestion map. Global routing of top-17 and top-18 has no overflow anywhere. The routed congestion map of top-18 is ``runs/psf_top_6_final_congestion.png``: the spine over the SRAMs is the most used area, with the router's remaining violations along the tiles' pin edges. The trunk's double-width rule is removed before global routing (CR-6 in ``runs/top_routing.rst``).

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
     - Every register other than the synchronizers' own is reset synchronously from a registered copy of its domain's synchronizer output, so the SRAM controls and every register that the other domain reads change only at clock edges. The other domain's reset reaches a domain only through a copy on that domain's clock. The engine samples cfg registers only when it takes a plane-start word at the port.
     - the project's reset-crossing check on the synthesized top (the raw synchronizer outputs reach only reset copies and the ready and valid gates), sign-off crossings check, ``test=core_reset`` (SRAM contents read back after a reset in a kernel-window write)
   * - SR-3
     - Scan capture (test_mode 1, scan_en 0) was timed in no mode, while the cfg flops clock earlier than in func by the divider's delay.
     - major
     - The shift mode keeps test_mode at 1 and sets no case value on scan_en, so capture paths are timed and hold-repaired too.
     - shift-mode timing at SS and FF. The tile passes it at sign-off (run tile-12). The routed top meets it at sign-off: setup +4.68 ns at SS, hold +0.6 ps at FF (top-36e).
   * - SR-4
     - A cfg reset in mid-plane returned the zone table to its defaults at once, and the rest of the plane used the wrong kernels with no error bit.
     - major
     - The take of each plane-start word at the port copies the zone table, and every word of the plane looks its slot up in that copy as it is taken. Table writes apply from the next plane.
     - ``test=cfg_reset``, ``test=zone_behind_plane`` and ``test=zone_during_padding`` (a table write after the take of the next plane's start word, behind a full plane and during padding)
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

Clock structure review
----------------------

The top's clock structure changed from the plan during the first layout pass: a tile branch beside each column tap, clock gates copied into each column that they serve, SRAM clock pins hung on their column's tree after the build, and the divider and mux FIRM beside the root with two buffers carrying cfg_clk west. It was reviewed against the requirements and the changed plan in one round, from the trial figures of ``runs/top_clock_tree.rst``, and a fifth finding came from the first tree build of the top.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - CR-1
     - cfg registers clock at 572 to 689 ps (trial E): 152 to 269 ps over the 420 ps limit, and 117 ps of skew against 80 ps. The divider path alone takes the mux output to 310 ps.
     - critical
     - cfg_clk is core_clk through one clock gate at the root, whose enable is a phase register that toggles every core cycle (25% duty cycle, stated in ``doc/interface.rst``). The divider register and the test-mode mux leave the clock path. At the tree stage of a trial with estimated wires the cfg registers clock at 381 to 482 ps with 100.5 ps of skew at SS, level with the core registers beside them, so the limits of 420 ps and 80 ps are still missed by about 60 ps and 20 ps. Run top-21 is the first full run with this change. Listed in ``signoff/pending``. After top-24, cfg registers more than 60 ps ahead of the latest cfg register move behind delay buffers at the tree stage (``flow/top_clock_after.tcl``): on a copy of top-24's placement the clock report's estimate of cfg skew goes from 104.1 ps to 53.8 ps at SS, with the latest register unchanged at 553.3 ps, so insertion stays open.
     - routed insertion-delay and skew report (``flow/checks``)
   * - CR-2
     - In test mode the mux takes the root directly, so cfg registers clock about 185 ps earlier than in functional mode, and cfg-to-core paths need hold padding in shift mode only. The flow repairs hold with the functional clocks.
     - major
     - With the cfg clock taken from a clock gate at the root (CR-1), test mode only opens that gate, so the cfg registers clock at the same time in both modes. Each chain runs through its tile, then the top's core flops, then its cfg flops (``flow/top_scan_stitch.tcl``), and crosses between the domains at most once, from core to cfg. First full run with both changes: top-21.
     - sign-off shift-mode hold at SS and FF
   * - CR-3
     - The AXI ports are timed against the forwarded cfg_clk pin, which hangs on an ungated leaf ahead of the gated cfg registers, while the specification's budgets count from the registers' mean arrival.
     - major
     - If sign-off's sdc check finds the budget easier than 847 ps, constrain the AXI ports from the cfg registers' mean arrival and state the pin's offset in the integration notes.
     - sign-off sdc and clocks items of ``s_axi_*``
   * - CR-4
     - Sinks on the tap trees without a gate (the core reset synchronizers and the SRAMs) clock at the gates' input level, 363 to 414 ps, while gated spine registers reach 526 ps: more than 100 ps of skew across the levels, which sign-off does not measure.
     - major
     - Pad the early leaves after the build and measure the skew over both levels with the project's own clock check. The core and output synchronizers' flops, whose last stages gate the ready and valid outputs, now get four buffers each ahead of their clock pins (``flow/top_clock_after.tcl``, from run top-20). The SRAMs and the divider register are not padded yet.
     - ``flow/checks/clock_report.py`` on the routed top, and sign-off's port register skew
   * - CR-5
     - After the top's tree, the generated clocks on clock gates with a tied enable lost the latency ahead of their gate. Hold repair saw false misses of about 600 ps inside the cfg domain, inserted 1,176 hold buffers in chains of up to 40 and left setup at -280 ps (run top-12).
     - major
     - The top's layout stages read copies of the sequential libraries without the gate's arc condition (``flow/mend_liberty.py``), as sign-off does, and the flow constraints define no clocks on gates.
     - the top's tree stage (run top-13)

Review after the top's first sign-off run
-----------------------------------------

The first sign-off run of the routed top (top-18) showed two faults of the plan's structure.
They were worked from its timing and DRC reports (``runs/top_routing.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - CR-7
     - The line buffer's bank registers of all eight columns sat behind one clock gate enabled by one advance register. The clock script copies the gate into each column, so one inverter drove the enables of copies up to 300 um apart (132 fF, 0.8 ns slew), and the far copies missed setup by 285 ps at SS.
     - critical
     - Each column's slice of the bank registers has its own gate, enabled by that column's advance register, which holds the same value outside reset (RTL assertion in ``psf_top``). The flow also repairs slew on the enable and test-enable nets that the gate copies share.
     - bench 15/15; sign-off setup of run top-20: -128.2 ps at SS, with no miss left at the line buffer's or the kernel loader's gates
   * - CR-8
     - The plan's via stacks from the M8 mesh to the M5 and M4 supply pins use the tool's default cut arrays: V6 cuts 34 nm apart, where the deck wants 45, and M6 pads 1.0 um tall, where at most 0.64 um is allowed. Top-18's DRC windows held 39,501 and 1,396 of these markers.
     - major
     - At most eight cuts a layer at a 78 nm pitch in every stack (``flow/top_pdn.tcl``). All 7,299 stacks remain, with about a quarter of the cuts, and a stream of the grid alone shows none of these markers.
     - sign-off drc and ir of run top-20

Floorplan review after the first global routing
-----------------------------------------------

The top's first global routing overflowed. The finding below changed the floorplan, and it
was worked from the routing reports of ``runs/top_routing.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - CR-6
     - About 1,800 nets cross the middle of the block from east to west. Over the tiles M6 is the top's only horizontal layer, and a 45 um spine leaves M2 and M4 only in two bands of about 5.5 um beside the SRAMs. Global routing of run top-15 ended with 182,913 overflow, all on horizontal layers across the middle 350 um.
     - critical
     - The spine is 60 um tall, and the top keeps M6 and M7 at a layer adjustment of 0.05. Overflow fell to 35,863 (top-16). The rest came from the global router counting the tile's M5 blockage against M6 as well: the top reads a copy of the tile abstract without it and blocks M5 over the tiles with its own routing blockages, with a lane at each pin. Global routing of top-17 ended with no overflow. The horizontal demand itself (the line-buffer and retire buses) is unchanged.
     - global routing of runs top-15 to top-17 (``runs/top_routing.rst``)

Review after top-20's sign-off and the outline goal
---------------------------------------------------

Top-20's sign-off misses and the outline goal of 115,000 um2 were traced to the causes below.
They were worked from its LVS, DRC, timing and clock reports and from trials at the tree stage
(``runs/top_closure.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - CR-9
     - The top's M5 pin lanes over the tiles took their lower end from every M5 pin of the abstract, the supply straps too, so 222 lanes a tile stayed open over the whole tile, and on odd columns the tiles' M5 tracks lay 24 nm beside the top's. Top wires ran over and beside the tiles' own M5: 75 LVS shorts and 195 M5.AUX.3 markers in top-20.
     - critical
     - Lanes over signal pins only, at most 0.5 um deep (FLW-968), and a column pitch of 77.76 um, a multiple of the site and of the M5 to M7 track pitches (``flow/top_macros.tcl``).
     - sign-off lvs of run top-23: no short (top-21: 67). Its drc was not run
   * - CR-10
     - The spine's clock gates were ICGx1, which the tree builder does not size, and drove their branch over up to 36 um. The cfg gate's phase register clocked at the root at 90 ps, the upper tiles 28 ps after the lower ones. core_clk skew over both levels was 593.4 ps at the tree stage of top-21, and the top needed 8,563 hold buffers.
     - critical
     - ICGx4 gates, the phase register on its column's tap, a buffer beside each tile's clock pin behind one more at the tap, and delay buffers ahead of spine sinks more than 80 ps ahead of the tile flops (``flow/top_clock.tcl``, ``flow/top_clock_after.tcl``). Skew 188.2 ps at the tree stage of a trial on top-22's placement, still over 100 ps at column 1's kernel loader registers.
     - ``flow/checks/clock_report.py`` on the routed top-23
   * - CR-11
     - The window write of the kernel SRAMs ran from central registers through a 128-bit merge to macros at both ends of the spine: -128.2 ps at SS in top-20.
     - major
     - Port registers beside each kernel SRAM, with the merge local to the macro and the write one cycle later (RTL). Bench, coverage and mutants pass as before.
     - sign-off slack of run top-23: the window write paths meet, and the worst path moved to the word gates' enables from the central window_sram register (-177.9 ps at SS; top-24, with repair on the global routes, -70.8 ps). After top-24 those enables are registered beside each SRAM (RTL ``ceed150``), not yet built. Open
   * - CR-12
     - A 45 um spine, needed for the outline goal, overflowed by 6 gcells after ten extra global-route iterations (top-22 trial), between the upper narrow line-buffer SRAM and the upper tiles.
     - major
     - Thirty extra iterations. Top-23 routes globally without overflow.
     - global routing of run top-23
   * - CR-13
     - The scan link from each tile's last flop to the top's first is a hold race between the levels: flat through both levels at the fast corner in shift mode, top-23 meets it by -1.8 ps (tile 0) to 74.5 ps, with no repair cell on the link.
     - major
     - A lockup latch a chain, beside the tile's scan output and on the tile's clock pin, transparent while the clock is low (``flow/top_scan_stitch.tcl``). Sign-off allows the sixteen latches, and the floor-plan check follows the chains through them.
     - the level-link lines of the flat shift-mode check and the scan shift simulation of run top-24: every link ends at its latch with at least 128.0 ps of hold slack at FF in shift mode, and 16 of 16 chains shift through the latches
   * - CR-14
     - The cfg trunk's six stages of routed top-24 took 45 to 68 ps each, of which the buffers at their loads account for about 30 ps, and cfg_clk reached its registers at up to 539.4 ps at SS. The trunk's double-width rule was gone: global routing removed the rule from every clock net (the workaround for GRT-0273 of CR-6), the drawn trunk included.
     - major
     - Top-25 kept the rule on the twelve drawn trunk nets. Its detailed routing did not converge, for a cause elsewhere in the spine (CR-18). Top-26 went without the rule before that was traced; the flow keeps it again, as in top-25. In top-28, 90 of the 94 violations left after the router's tenth pass were Rect Only on double-width M4 and M5 pieces of the trunk nets, so since then the rule covers M6 and M7 only. Top-29 routed with it and no violation, and cfg_clk reached its registers at 418.1 to 473.3 ps at SS (own clock report). Its drc found the 0.064 um width illegal on M6 (18 M6.W.3 markers, an even multiple of the minimum width), so the rule takes 0.16 um from the layers' width table at 0.072 um spacing (not yet routed). Open: 473.3 ps against 420 ps.
     - routed insertion-delay and skew report and drc of a run that keeps the rule
   * - CR-15
     - Routed top-24 missed hold at FF by 43.2 ps on 556 endpoints, although the tree stage's hold repair had met it on its placement estimate. On top-24's global routes the fast corner already showed -48.3 ps on 1,300 endpoints.
     - major
     - Global routing repairs hold at the slow corner beside slew and setup, and a session of its own repairs hold at the fast corner on the global routes (``flow/top_grt_hold.tcl``). On top-25 it took -61.4 ps (1,565 endpoints) to +4.0 ps with 1,809 buffers. Since ``dc4ee13`` the session routes the whole top globally again after its repair (CR-18), which moved every net: top-28 read -39.1 ps after it. Since ``6e31768`` the session repairs and routes globally a second time: top-29 went from -37.7 ps (TNS -1,220.4 ps) to -11.8 ps (TNS -18.8 ps) with 11 more buffers.
     - sign-off hold of run top-29
   * - CR-16
     - The tree builder's trees below the column taps: leaf nets up to 134 um across (top-24's kernel SRAM 3 write data registers, 147.7 ps of clock-pin slew at TT against 60 ps), three buffer levels under each tap for a few dozen clock gates and registers, and two to five behind gates with 16 registers or fewer. Registers behind small gates clocked up to 120 ps after the tile flops, out of reach of the early-sink delay buffers, and core_clk skew over both levels was 161.6 ps at the tree stage of top-25 (clock report estimate).
     - major
     - Top-25 moves registers to the nearest sibling leaf and splits leaves wider than 40 um. After top-25 the tree builder gets only gated nets with more than 200 registers, and ``flow/top_clock_after.tcl`` builds the rest: each tap drives its gates and registers in groups of at most 20 um behind one buffer, the smaller gated nets and the cfg gates drive their registers directly or in such groups, each SRAM has a buffer of its own at its clock pin, and early groups get a chain of delay buffers sized to their shortfall. Tree-stage trials on top-25's placement (clock report estimate at SS): core_clk skew over both levels 161.6 to 95.8 ps, latest sink 626.5 to 558.7 ps, and cfg_clk at most 549.9 to 485.4 ps. Run top-26 took these leaves (``bb5ebd3``) to global routing, where setup at SS after repair was -71.6 ps (top-25: -32.1 ps) and the fast corner's hold took 4,253 repair buffers (top-25: 1,809), so the flow went back to top-25's clock scripts. Open.
     - routed insertion-delay and skew report of the next run
   * - CR-17
     - Of the 1,284 endpoints within 10 ps of a hold miss at FF after top-25's slow-corner repair, 579 are SRAM write data pins, whose timing view holds 50 ps of hold at every corner against registers clocked with the SRAM.
     - major
     - Each SRAM has a buffer of its own at its clock pin, fed from its column's tap, and clocks at most 95 ps before the latest tile flop, ahead of its input registers, which stay within 70 ps of that flop (``7aa69ea``). In top-27 the fast corner's hold repair after the tree took 2,490 buffers against top-25's 4,269, and the top held 5,182 hold buffers on its global routes against 7,924. The aim of fewer than 2,000 is not met.
     - the top's hold buffer count after each run
   * - CR-19
     - Every column copy of a clock gate took the gate's enable net, and for a tied enable that meant one tie cell for up to five gates across 348 um of the spine. Routed top-28 read 0.55 ns of slew at the kernel loader's gate enables and 0.42 ns at the reset gates', at every corner, against 0.32 ns.
     - minor
     - Each copy of a gate with a tied enable gets a tie cell of its own beside it, and a gate's own tie cell moves with the gate (``f81ec76``). The tree stage of a trial on top-29's placement made 9 such tie cells.
     - sign-off slew of run top-30
   * - CR-20
     - The tree builder clusters only nets of about 200 registers or more, so the leaves of smaller gated nets drove up to 72 registers from one BUFx24, and each SRAM's own BUFx4f (CR-17) drove the macro's 25 fF clock pin. Routed top-28 had 218 clock pins over 60 ps at TT, worst 136.9 ps at the kernel loader's word registers, and the tree-stage estimate put the SRAM clock pins at 116 ps at SS.
     - major
     - Leaves with more than 40 registers are split into groups of at most 24, and each SRAM clock pin is driven by a BUFx12f, with its delay buffers ahead of that buffer (``f81ec76``). On top-29's placement at the tree stage (estimate at SS) the clock pins over 60 ps fell from 183 to 5 and the SRAM clock pins to 26 ps; core_clk skew over both levels went from 159.5 to 145.1 ps.
     - sign-off clock slew of run top-30
   * - CR-18
     - Top-25's detailed routing kept 12,873 violations after six passes (top-24: 13), 11,616 of them in the 6.5 um strip between the pin edge of the upper wide line-buffer SRAM (256 write data and 256 read data pins along 84 um) and the upper tiles. The strip held 2,129 cells with 495 hold buffers (top-24: 2,104 with 383, which routed).
     - critical
     - Top-27 moved the SRAM 1.08 um toward its other side and took the SRAM input hold buffers out (CR-17): 281 hold buffers in the strip and its rows near the pins at 51 to 74% on the global routes. Its detailed routing still kept 20,323 violations after two passes (top-25: 23,314, top-24: 4,551) and was stopped, so the strip does not explain the gap to top-24 alone. Trial first passes on top-27's database traced the gap to the incremental global routes of the 2,445 cells added after global routing, most of them the fast corner's hold buffers: routed globally again from the start, the same netlist started as well as top-24 (``runs/top_spine_strip.rst``). Since ``dc4ee13`` the fast corner's hold session routes the whole top globally again. Top-28's routing then kept only trunk violations (CR-14), and top-29 routed with no violation after eight passes.
     - detailed routing of runs top-28 and top-29
   * - CR-21
     - The ECO stage's routing session on top-29 stopped in its third pass with DRT-1231 (no access point) at a scan enable pin of a net that the repairs had not touched and that kept its wires, which the router had ripped up round a remaining violation. Top-23's trial had stopped the same way.
     - major
     - The session clears the wires of every signal net and routes them all again from their guides, with new guides for the changed nets (``9464976``). On top-29 it ended with no violation after nine passes (2 h 47 min at 6 threads), and sign-off met hold at every corner after it.
     - ECO stage and sign-off of run top-29e
   * - CR-22
     - Setup at SS misses by 114.1 ps after the ECO stage (182.6 ps before it) from the kernel window's lane register to the merge registers of the west kernel SRAMs, 8 um apart. Synthesis drives every load of the lane bit through one shared inverter, and the placer put it among the window's read select gates beside the east SRAMs, so the path crosses the spine twice. The ECO stage sizes cells only, on placement estimates for the changed nets, and had put the path at +0.5 ps.
     - major
     - The window read select takes its own copy of the lane bits (``b6448ba``), so the lane register's inverter serves only the four merge registers, and an RTL assertion holds the copy equal to the lane outside WINDOW_IDLE. Bench, coverage and mutants pass as before. Run top-32 is the first built with it. The copy did not reach the netlist before top-37, because synthesis merged the unkept lane registers into it (CR-28).
     - sign-off of run top-29e; setup of run top-32
   * - CR-23
     - Port register skew at SS rose to 90.6 ps on routed top-31 (top-29: 62.5 ps) against 47 ps. The late registers are column 6's seed registers beside the line buffer in column 4. They hang on column 4's copy of their stage gate, below which the tree builder put two buffer levels, the last driving 27 registers with 63 ps of delay, so they clock at up to 538.5 ps against a mean of 438.7 ps.
     - minor
     - After the tree build, a port register more than 30 ps after the port registers' mean, or any register after the late edge of the tile window, moves to a leaf buffer of its own on the root of its tree (``3ad6d9f``). At top-32's tree stage this moved 333 registers onto 25 buffers at the roots of 8 trees, the cfg registers among them (next row).
     - sign-off of run top-31 without the ECO stage; clock figures of run top-32
   * - CR-24
     - cfg_clk reached its latest registers at 455.7 ps on routed top-31 against 420 ps, after the three-stage cfg trunk. The zone table's registers sat three buffer levels below their gate, and the cfg gates were left at the size that synthesis gave them, since only the gates on core_clk were sized up.
     - major
     - The cfg gates are sized to ICGx4 with the core gates, and cfg registers more than 30 ps after the earliest cfg register move to leaf buffers on their gate's output (``3ad6d9f``). The tree-stage estimate of top-32 put the cfg registers at 401.9 to 507.7 ps before the early cfg rounds (top-31's tree stage: latest 576.1 ps).
     - own clock report of run top-32, routed
   * - CR-25
     - Top-32's global routing stage stopped in its legalisation after the slow corner's repair (DPL-0036 at wire17599): slew repair had put a wire buffer over a tile, 34 um from the nearest row, beyond the legaliser's default reach of 100 rows. With a reach of 60 um (``d48d0e6``) the stage ended, but the legaliser had sent such buffers into channels between tiles, and one kernel address bit ran from the spine into an upper channel and across to a lower one, 323 um on one BUFx12f, at -151.9 ps at SS on the global routes.
     - major
     - Before each repair's legalisation, a cell over a tile moves into the spine at the same x, on the side of the row that it stands over, and the 60 um reach stays for the rest (``80d12ce``).
     - global routing of run top-32
   * - CR-26
     - With cells over the tiles moved into the spine (CR-25), top-33's global routing stage moved 254 cells and ended with no overflow at -30.9 ps at SS (TNS -127 ps), against -151.9 ps for top-32. The worst path now runs from the window's SRAM number register ``window_sram`` at the west end of the spine through the read select into ``kw_read_data`` at the east end. ``window_sram`` also drives the gate enables beside the SRAMs at both ends, so the placer cannot put it beside the read select.
     - major
     - The read select takes its own copy of the SRAM number (``read_sram``), as it does of the lane (CR-22), with an RTL assertion that it equals ``window_sram`` outside WINDOW_IDLE (``8990d9c``). In top-34's global routing the copy stood at the west end too, at -20.4 ps: the select reaches the word registers at both ends of the spine, so no one place serves it. The select loads at the window's accept and kw_read_data captures three cycles later, at the end of WINDOW_MERGE, so the constraints give its paths into kw_read_data two cycles, with hold at the launching edge. An RTL assertion checks that the select does not change at the edge before each capture; with the window's state machine changed to go from WINDOW_IDLE straight to WINDOW_MERGE, the top's unit test stops on it. Bench, coverage and mutants pass. Until top-37, synthesis merged ``window_sram`` into the copy (CR-28).
     - global routing of runs top-33 and top-34, unit test of the top on a changed copy of the RTL
   * - CR-27
     - In top-34's global routing the worst path (-59.5 ps at SS, ten endpoints) ran from the broadcast's S7 valid register at x = 174 um to the enables of the output's skid entry gates beside column 6 at x = 540 um, through three BUFx3 on the spine. The register also feeds the busy and empty terms; in top-33 the same path read -1.5 ps.
     - major
     - The output takes its own copy of the S7 valid register (``s7_valid_copy``, kept apart in synthesis), with an RTL assertion that it equals ``valid[8]`` after reset; with the copy fed from ``valid[6]`` in a changed copy of the RTL, the top's unit test stops on it. Bench, coverage and mutants pass. Top-35, with this change and that of CR-26 (``a3ca76e``), reads -7.5 ps at SS at global routing, where neither path is among the failing ones. Until top-37, synthesis merged ``valid[8]`` into the copy (CR-28).
     - global routing of run top-34, unit test of the top on a changed copy of the RTL

Review after top-36e's sign-off
-------------------------------

Top-36e's sign-off misses were traced to the causes below, from its netlist, its routed database and sign-off's reports, and from trials on its databases. Top-37 is the first run built with every fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - CR-28
     - The register copies of CR-22, CR-26 and CR-27 were missing from the netlist. Synthesis merges registers with the same input unless each is kept, and only one of each pair carried keep, so the window lanes merged into ``read_lane``, ``window_sram`` into ``read_sram`` and the broadcast's ``valid[8]`` into the S7 valid copy. Top-36e's worst setup path (-83.0 ps at SS) ran from ``read_lane[0]`` at the west end of the spine to an inverter 320 um east and back to the merge registers of ports 0 and 2. A second path (-69.3 ps) ran from the broadcast's swap through the loader's address adder into ``kernel_address``.
     - major
     - Every copy is kept, and each kernel SRAM port has its own window lane register (``4b1e8a9``, ``b8092cf``). A load's start selects between the start address and the next address, both finished a cycle earlier, so the swap no longer feeds the adder. The RTL assertions compare each port's lane with ``read_lane``. Bench, coverage and mutants pass.
     - ``make checks-kept-registers`` on the synthesized top (18 registers) and its fault case; setup of run top-37 on its global routes: -11.6 ps at SS after repair (top-36: -115.4 ps), and the lane paths are not among the 44 failing endpoints at sign-off of top-37 before its ECO stage
   * - CR-29
     - Port register skew at SS was 58.1 ps on top-36e against 47.1 ps. The late-register moves after the tree build (CR-23) looked port registers up by their RTL names and found 16 of 459, left the scan chain ends out, and measured lateness against the port registers' own mean.
     - minor
     - Port registers are found by their database names and include the scan chain ends. The centre is the mean of all core registers, the late edge is the latest tile flop, and the moves repeat for up to four rounds (``85e6043``). At top-37's tree stage the rounds moved 1,025, 343, 35 and then no registers, 1,403 registers on 177 buffers.
     - sign-off of top-37 before its ECO stage: the clock group passes, port register skew within 47.1 ps at every corner; but see CR-35
   * - CR-30
     - The clock trunk's nets were routed down the channels between tiles and along M6 over the lower tiles, up to 37 um below the trunk row, and clock_trunk_0_0_out ran on M4. On routed top-36, clock_trunk_1_out had 3,516 ohm against 2,822 ohm on clock_trunk_0_out, with 188 ps of slew into it, so the east half of the tree clocked about 40 ps after the west half.
     - major
     - After the last global routing and in the ECO stage, each of the seven trunk nets gets its own guides, a stack up to M6 over each pin and an M6 lane along the trunk row (``flow/trunk_guides.tcl``). A detailed routing trial on top-36's global routes with these guides ended with no violation, with clock_trunk_0_out and clock_trunk_1_out at 160.5 and 161.2 um (before 193.8 and 232.0 um) and every quarter net on M6.
     - ``tests/cases/trunk_guides_probe.tcl`` on top-36's global routes; detailed routing of run top-37 with the guides: no violation after 14 passes
   * - CR-31
     - The static drop on VSS was 2.02% at a clock buffer of column 4 on top-36e, against the top's 2%. No full M8 strap crosses the strip between the SRAMs and the tiles, so the spine's current runs along the 0.12 um M5 straps, about 16 ohm for 0.48 mA.
     - minor
     - The spine's M5 straps are 0.216 um wide (``flow/top_pdn.tcl``). A trial on top-36e's placement read 9.8 mV on VSS and 11.2 mV on VDD, against 13.7 and 12.3 mV. Moving the M8 straps was not taken, because it put VSS via stacks into the trunk row.
     - sign-off of top-37 before its ECO stage: VDD 1.68%, VSS 1.50%
   * - CR-32
     - The ECO stage's routing session left one M3 spacing marker between VDD and net20205 on top-36e, from its sixteenth pass to its last, and the layout went on to finish. Routing the marked net again on the routed top stopped in its first pass with DRT-1231 at a pin of a net that was not touched.
     - major
     - A marker left by detailed routing stops the tile's route stage, and the top's ECO stage once its mend has failed (CR-37), with the routed database kept for diagnosis (``flow/route_markers.tcl``, ``flow/marker_mend.tcl``). The top's router gets 40 passes in place of 20.
     - the landing step ``route_markers_fault`` (top-36e's router report, one marker); route stage of run top-37: no marker (FLW-0992); the ECO stage's routing session had not finished
   * - CR-33
     - Top-36e missed the 0.32 ns slew limit at SS on 134 pins, worst 0.466 ns. The ECO stage's slew and load repair ran without the margins that the flow's other stages use, so routed wires took pins over the limit again.
     - minor
     - The ECO stage's repair takes the flow's slew and capacitance margins of 20% (``flow/eco_repair.tcl``).
     - open: the ECO stage of top-37 had not finished, and before it 334 pins miss at SS
   * - CR-34
     - Sign-off's drc of top-37 found eight V8.AUX.1 markers at (467.97, 113.70 to 114.13) um. With the wider spine M5 straps of CR-31, pdngen ended a VSS repair piece of M8 at x = 467.936 um, 0.024 um inside the M9 strap that ends at x = 467.96 um, and joined the two with a via 0.04 um wide, which sticks out of the strap by 0.016 um. A second such via stands at y = 73.4 um, outside the windows that drc read.
     - minor
     - The finish stage removes every via from M8 to M9 whose box is not inside a shape of its net on each layer, before the final database is written (``flow/power_vias.tcl``). On top-37's database before its ECO stage it removed exactly these two vias. The repair piece keeps its other joins.
     - sign-off of top-37 before its ECO stage, finished with the step: drc passes on 236 windows, LVS, IR and grid pass
   * - CR-35
     - Column 5's seed data and retire registers clocked at up to 610.2 ps at SS on top-37 before its ECO stage, against 595 ps of insertion and 483.9 ps for the latest register of any other column, and the hold paths into them from tile 13 missed by 90.6 ps at FF. The late rounds of CR-29 put each moved group's buffer at the centre of its registers and fed it from the gate's output, so the gate's net reached up to 26 such buffers across about 70 x 45 um of the spine unbuffered. The tree stage estimates clock wires on M5 and saw them inside the window; on the global routes the branch to one buffer took 218 ps at FF.
     - major
     - Each late group's buffer, a BUFx6f, stands within 4 um of its root's driver, in the direction of its registers and out of the trunk row, and drives the wire to them itself (``flow/top_clock_after.tcl``, ``f23c1ba``). Feed buffers at the centre of the groups (run top-38) made the routed clock later and were taken back (``e55a8b9``). Top-39 is the first layout with the buffers beside the driver: 1,347 late registers on 160 buffers, and on its global routes setup -90.4 ps at SS and hold -55.4 ps at FF after the stage's hold session. Top-40's tree stage gave the same figures, and its global routes read setup -112.5 ps at SS and hold -14.9 ps at FF. The routed clock figures of neither are measured.
     - own clock report of top-37 before its ECO stage; routed run top-38 (``runs/top_eco_routing.rst``); own clock report of top-40, not yet run (``runs/top_supply_pads.rst``)
   * - CR-36
     - The ECO stage's routing session of top-37 began with 195,168 violations in its first pass, against 33,507 in the route stage, and had not finished after three passes. The session routed only the changed nets globally, incrementally, and laid the slow session's slew buffer nets, up to about 70 um long, on M2 to M4 along the middle of the spine, with 130 to 170 markers on each. Keeping the untouched nets' wires gave the same first pass on top-37 and stopped top-38's ECO on DRT-1231 at an untouched scan flop. The session that then cleared every signal wire and the clock nets' too routed with no violation after 8 passes, but its new clock routes made a late-leaf branch 275.9 ps long at FF, and hold fell from -104.6 to -220.0 ps at FF.
     - major
     - The session clears every signal wire and routes the signal nets again globally and in detail with the route stage's settings (``flow/eco_route.tcl``). Overflow left by the global router is reported (FLW-0968). The clock wires on which the repairs were timed reach the routed layout unchanged. The repair sessions detach the clock wires while the resizer works, because it destroys the wires of every net of a cell that it resizes. The cells on clock nets are dont-touch for the slew, load and setup repairs, and any cell on a clock net that is still resized gets its master back (``flow/eco_repair.tcl``, FLW-0921). The routing session runs the router's pin access, then holds every clock wire as fixed shapes of its net, which the router keeps clear of and does not route, and attaches the same wires again afterwards (``flow/clock_wires.tcl``). A clock net without wires after the repairs (FLW-0929) or with changed wires after the routing (FLW-0908), and a changed cell on a clock net (FLW-0926), stop the stage. When the router stops on a pin without access point (DRT-1231), only that signal net loses its wires and the router runs again.
     - ``route_markers_fault`` in the landing checks (held wires come back unchanged, a changed wire is reported); probes on the routed tile (``runs/top_supply_pads.rst``); ECO stage of top-40, not yet run
   * - CR-37
     - At ``f23c1ba`` the top's route stage at 12 threads left two M3 markers after its last pass, and the marker check stopped ``make signoff`` with FLW-0991. Both lie at the M3 pads of the supply stacks from the M2 rails to the spine's M5 straps: net ``_10454_`` against the VSS pad at x = 84.561 to 84.759 um, y = 108.523 to 108.557 um, and VSS against a clock leaf of the kernel loader. Top-39 (``88af8ff``) repeated both. The one marker of top-36e's ECO routing was of the same kind, against a VDD pad. Each stack has two M3 enclosures across M3's direction, 0.198 and 0.184 um long, at every crossing of a strap and a rail, and at the strap offset of 1.5 um the west edge of every 0.198 um enclosure stood 15 nm from the wire of the M3 track beside it, against 18 nm of spacing.
     - major
     - The spine's M5 straps stand at an offset of 1.503 um, which puts both edges of every enclosure 18 nm from the track wires beside them (``flow/top_pdn.tcl``). The straps that pdngen adds by itself in channels that no strap of the pattern crosses, beside tiles 7 and 15 and between SRAMs, are moved west onto the same grid with their vias (``flow/channel_straps.tcl``), and the floor plan stops when any M3 pad of a supply stack stands closer than the spacing to a track wire (FLW-0916, ``flow/supply_pads.tcl``). A marker that the route stage leaves on a clock net is mended in the route stage, before the ECO stage times the layout, and markers on signal nets alone go to the ECO stage's routing (FLW-0975, ``flow/top_route_markers.tcl``). Markers are mended by clearing the wires of the nets that they name and running the router again, up to three rounds, and a marker left after that, or one that names no net that may be routed again, stops the flow with FLW-0991 (``flow/marker_mend.tcl``).
     - ``supply_pads_fault`` in the landing checks (the check stops on the tile's grid and passes the spine's straps); floor plan of top-40, all 27,332 pads at 18 nm or more; route stage of top-40, no marker after 10 passes (``runs/top_supply_pads.rst``); ``route_markers_fault`` (the mend stops on top-36e's marker, whose net it cannot route again)

The locked cell counts (52,000 for the tile and 28,000 for the top) are twice the planned sizes. They are ceilings that bound synthesis, and the planned sizes are reached by setting N at trial synthesis.
