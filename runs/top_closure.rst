Top closure: outline, pin lanes, clock structure and repair by corner
=====================================================================

Top-20 was the first top signed off end to end. Its misses came from a few causes, and this
record follows the runs that went after them: the top-22 trial of the 45 um spine, two trials of
the new clock scripts on top-22's placement, and run top-23, which carries every change. Figures
at the tree stage use placement parasitics and are estimates.

Outline: the 45 um spine (top-22 trial)
---------------------------------------

The specification's outline gives at most 115,000 um2, which with 68.0 um tiles and 10 um
channels leaves a spine of 45 um (185.82 um tall, aspect 3.33). Top-15 had overflowed with a
45 um spine, but the global router then still counted the tile abstract's M5 blockage against
M6 (CR-6). The top-22 trial took commit ``a4f81f4`` with only the spine changed, through global
routing with the router's ten extra iterations::

    M2      833762   182675   21.91%   1 / 0 / 1
    M6     2724740   750455   27.54%   1 / 0 / 5
    Total  9272798  1965288   21.19%   2 / 0 / 6
    [ERROR GRT-0116] Global routing finished with congestion.

Six gcells overflow by one track each, all near (274 to 317, 111 to 116) um: between the upper
narrow line-buffer SRAM's pin row and the upper tiles, where that SRAM's read data meet the
spine's east-west traffic. The flow stopped at its last incremental step, which allows no
overflow. Top-23 keeps the 45 um spine and gives the router thirty extra iterations.

Pin lanes and column pitch (top-20's LVS shorts and bent M5)
-------------------------------------------------------------

The 75 LVS shorts and 195 M5.AUX.3 markers of top-20 have one cause. ``flow/top_macros.tcl``
opened a lane in the top's M5 blockage over each tile pin, and took the lanes' lower end from
every M5 pin of the abstract, the supply straps too. The straps run the height of the tile, so
222 lanes a tile stayed open over the whole tile (FLW-0947 reported 222; the tile has 198 signal
pins and 22 straps), and the top router used them as M5 tracks over the tiles' own M5. On the
upper tiles the top's wires reached up to 46 um into the tile. On the odd columns the column
pitch of 77.976 um (1,624.5 M5 pitches) put the tile's M5 tracks 24 nm beside the top's, so a
top wire shared an edge with a tile wire: the LVS tracer counts that as a short and the deck
sees one bent M5 shape.

- The lanes skip supply pins and may reach at most 0.5 um into a tile (FLW-968), top-23: 198
  lanes a tile.
- The column pitch is 77.76 um, a multiple of 0.054, 0.048 and 0.064 um, so every tile sits on
  the top's M5, M6 and M7 tracks. The channels are 9.76 um.
- The 4 M4 minimum-area marks sat where the router stacked vias from an SRAM pin straight to
  M7. M6 is blocked in a band of 0.096 um over each SRAM's pin row, so a route leaves on M5
  first, as at the SRAM's other 1,390 pins.

Clock structure
---------------

Top-21's tree stage (60 um spine) had core_clk sinks at 90.0 to 683.4 ps at SS, 593.4 ps of
skew over both levels. The earliest was the cfg gate's phase register at the root. The spine's
latest registers hung on ICGx1 gates that drove the first buffer of their branch over up to
36 um, and the upper tiles clocked 28 ps after the lower ones. The changes, in
``flow/top_clock.tcl`` and ``flow/top_clock_after.tcl``:

- every clock gate on core_clk is an ICGx4, since the tree builder sizes none;
- the phase register is clocked from its column's tap;
- each tile has its own branch buffer beside its clock pin, behind one more buffer, so that the
  tile flops clock in the middle of the spine registers;
- after the build, registers and SRAMs more than 80 ps ahead of the tile flops' latest arrival
  (the tile pins plus the view's 200.3 ps max_clock_tree_path) move behind delay buffers, a
  round at a time.

The trials ran the tree stage on top-22's placement (``flow/checks/clock_report.py`` on the
estimated parasitics):

.. list-table::
   :header-rows: 1

   * - SS, tree stage
     - top-21
     - trial 1 (gates, phase register, early sinks)
     - trial 2 (and the tile branch)
   * - core_clk min / max (ps)
     - 90.0 / 683.4
     - 467.9 / 673.6
     - 465.2 / 653.3
   * - core_clk skew over both levels (ps)
     - 593.4
     - 205.8
     - 188.2
   * - tiles (ps)
     - 447.9 to 518.0
     - 477.3 to 534.1
     - 482.6 to 539.3
   * - cfg_clk (ps), skew
     - 462.1 to 560.4, 98.3
     - 451.2 to 556.0, 104.8
     - 451.2 to 556.0, 104.8

Columns 2 to 7 lie within 100 ps in trial 2. Column 1 (the kernel loader's word and hold
registers beside kernel SRAMs 0 and 2, up to 653.3 ps) and column 0 (up to 598.4 ps) do not:
the tree builder takes the column's tap net through three buffer levels up and down the spine
before the gates, and three more below them. The cfg tree was not changed.

Timing repair one corner a session
----------------------------------

With both corners in one session, the tree stage's hold repair put in 8,210 buffers on the same
placement (top-22). The repair now runs after the tree in sessions of one corner each
(``flow/corner_repair.tcl``): setup, slew and hold at SS, then hold at FF on the result.

.. list-table::
   :header-rows: 1

   * - run
     - SS setup / hold before (ps)
     - SS after
     - hold buffers SS
     - FF hold before (ps)
     - hold buffers FF
     - FF after
   * - trial 2
     - -67.4 / -67.0
     - +1.1 / +9.7
     - 1,026
     - -65.5
     - 4,873
     - +7.3
   * - top-23
     - -77.9 / -77.1
     - -0.8 / +9.7
     - 1,422
     - -44.4
     - 5,797
     - +9.7

Of top-23's 7,219 hold buffers, 3,848 lead to a scan input, 286 to a data input and 3,141 to
a logic input on the way to one (traced through the buffers on the tree stage's database).
The scan links join registers of different clock-gate branches, because the chains were
stitched by place, not by branch.

A trial took top-23's placement inputs again with the top's flops of each chain grouped by
their clock gate, in placement order within a group (``flow/top_scan_stitch.tcl``), through
placement, the tree and both repair sessions:

.. list-table::
   :header-rows: 1

   * - tree stage
     - top-23
     - trial, chains by clock gate
   * - hold buffers at SS / FF
     - 1,422 / 5,797
     - 1,022 / 3,728
   * - hold buffers in all
     - 7,219
     - 4,750
   * - of them leading to a scan input
     - 3,848
     - 1,444
   * - SS setup / hold after repair
     - -0.8 / +9.7 ps
     - +3.2 / +9.4 ps

The grouping is in the flow from commit ``8775336``, after top-23, which keeps the old
order. The other 2,920 buffers lead to logic inputs on functional paths; which paths they
serve was not traced. Fewer than 2,000 hold buffers is not reached.

Kernel SRAM write port
----------------------

Top-20's worst setup path (-128.2 ps at SS) ran from the window registers through the 128-bit
merge into the write data of SRAMs at both ends of the spine. Each kernel SRAM now has its own
port registers beside it, the merge is local to the macro, and the write lands one cycle later
(RTL commit ``113eaf0``). Bench, coverage (100% lines and branches) and mutants pass as before.

Top-21 routed and signed off
----------------------------

Top-21 (commit ``7899e5a``: the gated cfg clock, chains through each tile first, 60 um spine)
was routed with no router violation after 20 iterations, and signed off from a checkout of
that commit with drc left out (the causes of top-20's DRC markers were already known, see
above). 18 groups pass, among them equiv and rtl, since the tiles' scan inputs keep their RTL
drivers. The flow's figures are from the project's own checks on the same parasitics.

.. list-table::
   :header-rows: 1

   * - SS unless stated
     - top-20
     - top-21
   * - setup (sign-off)
     - -128.2 ps, 131 endpoints
     - -119.7 ps, 284 endpoints (window registers into kernel SRAM write data)
   * - hold SS / FF (sign-off)
     - -60.7 / -80.0 ps
     - -7.1 / -65.5 ps (FF: line-buffer SRAM address inputs)
   * - slew pins over the limit
     - 426
     - 189
   * - port register skew
     - 101 ps
     - 57.6 ps (u_column_2.kl_valid_lower)
   * - LVS shorts
     - 75
     - 67
   * - VSS drop
     - 2.054%
     - 2.10%
   * - core_clk over both levels (own check)
     - 82.1 to 560.1 ps, skew 478.0 ps
     - 61.1 to 581.1 ps, skew 519.9 ps
   * - cfg_clk (own check)
     - 490.5 to 596.7 ps, skew 106.2 ps
     - 371.5 to 477.0 ps, skew 105.5 ps
   * - hold buffers in the top
     - 8,102
     - 8,563

The gated cfg clock brings the cfg registers 120 ps earlier and removes the core to cfg hold
misses. The routed arrivals are about 80 ps earlier than the tree stage's estimate
(462.1 to 560.4 ps). The remaining misses are the ones that the changes of top-23 address. The
hand-off views written from top-21 pass ``flow/check_handoff.py``, and scan shift passes on its
routed netlists (16 of 16 chains, 42,236 flops, ``make scan-shift``). DRC was not run on
top-21.

Top-23
------

Top-23 (commit ``5dd322d``, with the RTL of ``08fb8dd``) has every change above. It reached
global routing without overflow (wire length 1,188,517 um against 1,014,723 um for top-21's
60 um spine), with 39,832 cells and 7,219 hold buffers. Detailed routing took 2 h 03 min at 8 threads and
ended after 20 passes with 115 violations (first pass 17,004; top-21: 11,082 and 0). 107 of
them are M6 spacing and 8 M4 spacing at the east edge's pins, which stood 0.33 um apart on the
45 um spine; from commit ``01f9b52`` the east pins spread 8 um beyond the spine. The ECO stage
was not run. Finish wrote the GDS, and a sign-off run of some groups read it (from a checkout
of top-23's commit):

.. list-table::
   :header-rows: 1

   * - group
     - top-21
     - top-23 (no ECO)
   * - lvs
     - 67 shorts
     - no short (passes)
   * - routing
     - 5 M4 minimum area
     - 104 M6 and 8 M4 spacing, 3 M6 rect-only, all at the east pins
   * - setup at SS
     - -119.7 ps (window registers into the kernel SRAMs)
     - -177.9 ps, 31 endpoints (window_sram into the enables of the kernel loader's word gates)
   * - hold at SS / FF
     - -7.1 / -65.5 ps
     - -19.6 ps (8 endpoints) / -54.7 ps (752 endpoints, scan links such as u_column_3.adv to bc_swap)
   * - slew pins over at SS
     - 189
     - 391 (worst 0.75 ns at the kernel loader's kernel_address registers)
   * - port register skew at SS
     - 57.6 ps
     - 68.0 ps (the kernel loader's word_load copies, 5 of 354)
   * - clock slew at TT
     - 85.2 ps, 1 pin
     - 97.3 ps, 28 pins (the new kernel_write_data registers)
   * - die area
     - 124,270 um2
     - 114,990 um2 (goal met)

The LVS shorts and the minimum-area marks are gone. The kernel window's write registers moved
the worst setup path to the enables of the word gates, which still come from the central
window_sram register, and their 512 write data registers brought slew on long nets and on the
clock pins. Drc, IR, equivalence and the rest were not run on top-23.

Its tree stage, with the repair sessions' buffers and placement parasitics, gives at SS:

.. list-table::
   :header-rows: 1

   * - SS, tree stage (estimate)
     - top-21
     - top-23
   * - core_clk sinks over both levels
     - 90.0 to 683.4 ps
     - 462.9 to 594.6 ps
   * - core_clk skew
     - 593.4 ps
     - 131.8 ps
   * - spine registers, widest column
     - column 4, 444.6 ps
     - column 4, 123.2 ps
   * - cfg_clk
     - 462.1 to 560.4 ps, skew 98.3 ps
     - 447.0 to 552.5 ps, skew 105.5 ps

Columns 0 and 1 now lie within 65 and 106 ps. The latest sinks are in columns 4 and 5 at about
594 ps. Top-21's routed arrivals came out about 80 ps earlier than its tree-stage estimate.
