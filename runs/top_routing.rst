Top global routing
==================

Run top-14 stopped after 70 minutes of overflow removal in global routing, with no report of
where the overflow lay. Run top-15 took the same RTL and flow (with the scan chains ordered by
clock domain, see ``top_clock_tree.rst``) through the tree stage against views of the placed
tile, since the routed tile was being rebuilt alongside. Global routing then ran in scratch
sessions on its tree database, each with ``-allow_congestion`` and a congestion report.

Cause
-----

The first session repeated top-14. Pin access passed on every pin, and overflow removal then
ran round after round, each round dropping the double-width rule of a few more clock nets::

    [INFO GRT-0102] Start extra iteration 4/5
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_cfg_0_out
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_0_1_out
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_root_out

After 40 minutes and 36 such nets it was stopped. A second session, with the clock nets' rules
removed and two extra iterations, ended in two minutes:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - usage (%)
     - overflow
   * - M2
     - horizontal
     - 28.6
     - 25,652
   * - M3
     - vertical
     - 18.0
     - 202
   * - M4
     - horizontal
     - 36.0
     - 44,628
   * - M5
     - vertical
     - 25.4
     - 342
   * - M6
     - horizontal
     - 48.1
     - 111,755
   * - M7
     - vertical
     - 12.2
     - 334

The overflow is all on the horizontal layers, and it covers the middle 350 um of the block,
from 20 um into the lower tiles to 45 um into the upper ones. Overflowing gcells binned by
20 x 10 um (``.`` under 10 tracks of overflow, ``o`` under 50, ``O`` under 200, ``#`` more; the
spine of top-15 ran from y = 70 to 115 um; the report lists at most 10,000 gcells)::

     160 |    ...        .o  ....        |
     150 |    ooo ..... ooOO#OOoo.       |
     140 |    oOOoOOOo###O###OOoo....    |
     130 |    OOOOOO#O#######O#OO.o      |
     120 |    oOooooOOO##O###OOOooo.     |
     110 |    OOooooOOOOO#OOOOOOooo..    |
     100 |    OOO.ooOoOOOOO##OOOOoo.     |
      90 |    OOOoOOOO##########Ooo.     |
      80 |    OOOoooOOO##O##OoO#Oooo     |
      70 |    oOOoooOoOOOOOOooO#Oooo     |
      60 |    .OOOooOOOo.oOoooOOOoo.     |
      50 |    .ooooO#OOo..OoooO#Ooo.     |

Counting the nets whose pins lie on both sides of a vertical line gave about 1,600 nets at
x = 200 to 300 um and 1,843 at x = 350 um, most of them chains of repeaters on the line-buffer,
seed, retire and kernel-load buses. Over the tiles, M1 to M5 belong to the tiles and M7 is
vertical, so M6 is the only horizontal layer there. Across the 185.8 um height of the block,
M6 offers about 2,900 tracks, of which the via stacks from the M8 straps to the tiles' M5
straps take about a fifth and the platform's layer adjustment of 0.25 takes a quarter of the
rest. The spine adds M2 and M4 only in the two bands of about 5.5 um beside the SRAMs.
Demand was therefore near the whole horizontal capacity at the middle of the block.

A third session kept the top's M6 and M7 at an adjustment of 0.05 and M4 and M5 at 0.2.
Overflow fell from 182,913 to 128,064 (M6 89,545), so layer settings alone do not cure it.

Fix
---

- The spine is 60 um tall in place of 45 um (``flow/psf_top.mk``), which about doubles the
  horizontal bands beside the SRAMs and adds about 230 M6 tracks. The block is 618.82 x
  200.82 um, an aspect of 3.08.
- The top keeps M6 and M7 at an adjustment of 0.05 and M4 and M5 at 0.2
  (``flow/top_fastroute.tcl``). These layers carry long straight wires and no cell pins.

Run top-16 rebuilds the top with both changes against the routed tile.

Run top-16 at the tree stage
----------------------------

With the 60 um spine, a scratch session on the tree database of top-16 (M6 and M7 at 0.05,
clock rules removed, two extra iterations) ended with 35,863 overflow (M6 26,236, M4 5,245,
M2 4,315). It now lies over the middle of the spine and of the upper tiles only, and nearly
all of the overflow over the upper tiles is in gcells that the router gives a capacity of 3
tracks or fewer, where M6 has 8.9 tracks to a gcell of 0.57 um.

The router's own resource table already shows it. M6 starts with 2,229,692 track segments,
about two thirds of what its track grid gives, while M7 starts with its whole grid
(3,373,463). Scratch sessions on the same database:

.. list-table::
   :header-rows: 1

   * - session
     - M6 resources at the start
   * - as built
     - 2,229,692
   * - supply vias from M5 to M8 over the tiles removed
     - 2,254,488
   * - tiles removed
     - 3,284,936
   * - tile abstract without its M5 blockage (the rest as built)
     - 3,284,936
   * - tile abstract without its M5 blockage, and M5 blocked over the tiles by routing
       blockages of the top
     - 3,284,936 (M5 1,475,425)

The global router counts the tile's M5 blockage against M6 as well, which takes about half of
M6 over the tiles, although the tile has nothing on M6. With the tile's M5 blockage moved to
routing blockages of the top, the same two-iteration session ended with 12,668 overflow
(M6 8,371, M2 2,186, M4 2,036).

The top therefore reads a copy of the tile abstract without its M5 blockage
(``flow/mend_tile_lef.py``), and the floor plan blocks M5 over each tile with routing
blockages of its own (``flow/top_macros.tcl``). Along the pin edge only the gaps between the
pins are blocked, one M5 track clear of each pin, so every pin keeps its lane from the spine
as it had through the tile's own blockage. Sign-off still reads the tile's own abstract.
Run top-17 takes this change.

Output held east (top-17, first attempt)
----------------------------------------

After the tree of top-16, setup missed by up to 146 ps from ill_ready to the output's clock
gates, whose copies stood in columns 4 to 6 because the placer had spread the output's
registers over four columns. The first attempt of top-17 held the output's 1,304 registers
and gates in a region of the spine east of the last SRAMs (about 83 x 60 um). Global
placement finished, and legalisation then failed::

    [INFO DPL-0034] Detailed placement failed on the following 290 instances:
    [INFO DPL-0035]  output_word\[252\]$_SDFF_PP0_
    [INFO DPL-0035]  ill_data\[252\]$_DFF_P_
    [INFO DPL-0035]  u_column_7.output_retire\[39\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.

The cells that failed lay around the east end, most of them outside the region (the output
pin registers and column 7's retire registers), so the region left the cells around it no
room within the legaliser's reach. The region was taken out again and top-17 was restarted
from placement with the other changes. A scratch run with the region widened to start at the
line buffer's east bank (x = 443.4 um, about 170 x 60 um) failed the same way on 793 cells.
Global placement packs the region's members without leaving room for the cells around them, so
a region is not the way to hold the output. The ill_ready paths stay open.

Run top-17
----------

Top-17 is top-16 with the tile abstract copy and the top's own M5 blockages, and with the
clock rules removed before global routing. Its placement and tree stage came out as those of
top-16 (placed setup -7.3 ps; after the tree's repair setup -194.0 ps and hold -195.2 ps), and
the router now starts with all of M6::

    M5         Vertical      1584853       1174460          25.89%
    M6         Horizontal    3284516       2911205          11.37%
    M7         Vertical      3373371       2992536          11.29%

Global routing ended in ten minutes with no overflow on any layer:

.. list-table::
   :header-rows: 1

   * - layer
     - usage (%)
     - overflow
   * - M2
     - 27.1
     - 0
   * - M3
     - 13.1
     - 0
   * - M4
     - 30.7
     - 0
   * - M5
     - 20.0
     - 0
   * - M6
     - 19.0
     - 0
   * - M7
     - 6.3
     - 0

Total wire length 1,111,885 um over 40,747 nets.

The flow's timing repair on global-route wires then ran for about 25 minutes without
progress: after about 2,000 iterations the worst setup slack still stood at -209 ps on the
same endpoint, ``u_output.g_entry[3].u_entry_gate/ENA``, reached from ill_ready. It was
stopped, and global routing of top-17 was rerun without that repair (``SKIP_INCREMENTAL_REPAIR``
in ``flow/top_route.mk``), so that detailed routing can start. Hold after the tree (-195 ps)
is therefore also left unrepaired at this stage.

Detailed routing of top-17 stops at the SRAM pins
-------------------------------------------------

Detailed routing started from the overflow-free global routes and stopped in its first pass,
after about ten minutes, on 28 nets that it could not connect::

    [ERROR DRT-0255] Maze Route cannot find path of net net11821 in worker of routeBox
      ( 95760 79800 ) ( 99750 83790 ).
    Failed to find a path between pin u_kernel_sram_0.u_macro/wd_in[98] and source aps:

Every failure lies in the band of route boxes from y = 79.8 to 83.8 um, at the pin edge of the
SRAMs placed R90 (pins facing the lower tiles): 10 pins of ``u_kernel_sram_0``, 11 of
``u_line_bank_0_wide`` and 5 of ``u_line_bank_0_narrow``. Pin access had found access points
on every pin, so the router reaches the pins but finds no way out of the band beside them.
The MYR90 SRAMs, whose pins face the upper tiles, had not been reached when the run stopped.
Reading the router's account of one such pin, and the blockages along that edge (the spine's
M5 straps, the rows' halo and the abstract copy's free band), is the next step. The top has
no routed database yet.

Cause of the unroutable SRAM pins
---------------------------------

The router's first pass was dumped for one failing route box and rerun alone in a scratch
session, where it failed the same way in a few seconds. The global route of the failing net
came down onto the pin's cell from M5, so the guides were not the cause. The same failure then
came back on a small design holding one ``fakeram7_256x256`` with 130 nets to buffers above
and below it, routed with the top's tracks and layers:

.. list-table::
   :header-rows: 1

   * - trial (one SRAM, R90 unless stated)
     - result
   * - as placed in the top, pins 6 nm beside an M5 track and an M4 track
     - DRT-0255 in the first pass
   * - MYR90
     - DRT-0255
   * - macro moved by 1.58 or -1.93 um
     - DRT-0255
   * - M2 to M4 removed from global routing along the pin edge
     - DRT-0255
   * - M4, M5 and M6 guides added around every pin
     - DRT-0255
   * - via access from M5, and vias in the pins
     - DRT-0255, or no access point
   * - abstract without any blockage
     - DRT-0255
   * - pins centred on M5 tracks and on M4 tracks
     - routes, 573 violations after the first pass and 352 after twelve (M4 along the pin row)
   * - pins centred on M5 tracks, 6 nm off an M4 track
     - 82, 1, 0 violations in three passes
   * - pins centred on M5 tracks, halfway between M4 tracks
     - 74, 1, 0 violations in three passes
   * - R0 (unrotated)
     - 354 violations after the first pass, 36 after three

On top-17's own database, the via stacks from an M8 strap that passes 0.2 um inside the lower
SRAMs' pin edge down to their supply pins were removed as well, and the router still failed
on the same pins, so the power grid is not the cause.

A rotated pin can only be left by a via from M5, because M4 runs along the pin edge. With the
pin's centre 6 nm beside the M5 track, the router found an access point on the pin but no
path from it to an on-track wire. ``flow/top_macros.tcl`` now moves each SRAM by less than one
pitch after placing it, so that every signal pin is centred on an M5 track and halfway between
two M4 tracks, and stops with FLW-959 if any signal pin is not. Run top-18 rebuilds the top
from its floor plan with this placement.

Run top-18
----------

Top-18 rebuilt the top from its floor plan with the SRAMs on their pin tracks, and from the
RTL of commit ``4ee7325``, in which ill_ready no longer reaches the output's entry clock gates.

.. list-table::
   :header-rows: 1

   * - stage
     - top-17
     - top-18
   * - placed, setup WNS (ideal clocks)
     - -7.3 ps
     - +78.2 ps
   * - placed, hold WNS (ideal clocks)
     - n/a
     - -6.6 ps
   * - cells and cell area after the tree (taps left out)
     - 39,134, 5,721 um2
     - 37,531, 5,600.4 um2
   * - after the tree's repair, setup WNS / hold WNS (both corners in one session)
     - -194.0 / -195.2 ps
     - -66.2 / -280.3 ps
   * - hold repair at the tree stage (RSZ-0032 insertions)
     - 212
     - 1,189 (6,282 buffers in the top afterwards)
   * - global route overflow, wire length
     - 0, 1,111,885 um
     - 0 (after 8 extra iterations), 1,107,373 um
   * - detailed route, first pass
     - stopped at the SRAM pins (DRT-0255)
     - completed, 20,110 violations

The tree stage's hold figure comes from a session with both corners loaded, in which the
generated cfg clocks take the slow corner's latency at the fast corner too (the flow's known
weakness, see CR-5). Its worst endpoints are cfg registers fed from the AXI inputs
(``u_control.access_write_strobe[0]``, -418.9 ps before repair), and most of the 1,189 hold
buffers went to such paths. A session with the slow corner alone on top-17's tree database
read the AXI input paths at +210.6 ps of setup and the worst core to cfg hold path
(``u_control.error_words[31]`` to ``s_axi_rdata[31]``) at -93.0 ps, so sign-off's own reading
at each corner decides these.

Detailed routing passed pin access and the whole first pass with no DRT-0255, so the SRAM
pins are reached. It took 2 h 29 min at 8 threads, and the violations fell in its 21 passes as
follows: 20,110, 5,592, 4,901, 1,118, 1,023, then slowly to 983 in pass 16 and to 572 in the
last. Of the 572, 561 are M5 spacing between a wire in a tile's pin lane and the routing
blockage beside the lane::

    violation type: Metal Spacing
        srcs: obstruction:  net:net156
        bbox = (352.7520, 130.4100) - (352.8000, 130.6020) on Layer M5

The router takes a routing blockage as wide metal, which needs 0.072 um to a wire beside it,
and ``flow/top_macros.tcl`` left 0.048 um between each pin and the blockage. The lanes now
leave 0.096 um (two M5 tracks) for the next run. The other 11 are M4 minimum-area marks at
SRAM pins (10) and one M3 spacing.

Top-18's first sign-off run
---------------------------

Sign-off's own extraction and timing of the routed top-18, with the tile by its routed
Liberty views (``build/signoff/psf_top``):

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - bench, coverage, mutants, gatesim, size, placement, grid, antenna, crossings, parasitics, corners, exceptions, constrained, sdc, power
     - pass (their pending rows from top-17 were removed)
   * - slack
     - setup -285.4 ps at SS on 173 endpoints, ``adv_line`` to ``u_line_buffer.u_stage_gate_column_6/ENA``; hold -177.7 ps at SS, -116.3 ps at TT and -86.4 ps at FF, ``u_control.kernel_read_data[30]`` to ``s_axi_rdata[30]``; shift hold -40 ps on scan links into ``line_retire``
   * - electrical
     - 645 pins over the slew limit at SS, worst ``u_kernel_loader.u_hold_gate_column_5/SE`` at 1.93 ns (scan enable of clock gates, unbuffered); 5 to 8 pins over the capacitance limit
   * - clocks
     - port register skew 122 ps at SS against 47 ps (``u_clock_reset.u_output_reset_sync.stages[2]``); clock slew 77.6 ps at TT against 60 ps on 22 pins
   * - ir
     - 2.62% on VDD and 2.44% on VSS against 2%, at the clock buffers of column 3
   * - rtl, equiv
     - 107 registers of the kernel window not matched to the RTL (the window's state register is re-encoded by synthesis); the tile scan inputs differ, as the chains are stitched after placement
   * - routing, lvs
     - the router's 572 violations; 5 shorts
   * - structure, macros
     - two constant AXI response bits and four unread AXI address bits, which the configuration now allows with their reasons; the tile abstract that the layout used, which the configuration now names

The setup miss is the line buffer's advance: one register (``adv_line``) drives the enable of
the line buffer's stage gate, which the clock script copies into every column that holds its
registers, so the copies in the far columns wait on a wire of up to 300 um. The next step is
a copy of that register beside each gate copy, or the line buffer taking its advance from the
columns' own advance registers. The hold misses at SS and FF are the core to cfg paths that CR-5 and
CR-1 describe: the flow's repair, run with both corners in one session, spent its buffers on
AXI input paths that are not short at either corner alone and left these.


Timing ECO trial
----------------

The top's remaining misses are to be repaired on the routed database, one corner to a session
(setup and hold at SS, then hold at FF), because with both corners loaded the generated cfg
clocks mix the corners. A scratch script for that stage read the routed database, extracted
it, repaired, legalised only the new and resized cells, cleared the wires of their nets and
routed them again with an incremental global route and the detailed router. It was tried on a
copy of the routed tile (tile-10), where the repair at FF added 52 hold buffers against a hold
margin of 10 ps. The detailed router then counted 188,345 violations at 30% of its first pass,
while the same router on the unchanged routed tile counted 418 after its first pass.

A second version found the cause on a small scratch design: ``extract_parasitics`` reorders
every routed wire of the database and drops its patch rectangles, and the first version
extracted before it routed. The second version reads a SPEF written in a session of its own,
reads the flow constraints after the parasitics (the port budgets count from the mean clock
arrival), and keeps the untouched nets' wires while the router runs. Its slow session on a
copy of top-18, with top-18's constraints:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS
     - hold WNS at SS
   * - routed top-18, SPEF from the platform's extraction rules
     - -285.4 ps
     - -177.7 ps
   * - ``repair_design`` (209 buffers)
     - -175 ps
     -
   * - ``repair_timing -setup`` (274 cells resized)
     - -28.5 ps, 3 clock-gate enables left
     -
   * - ``repair_timing -hold`` (180 buffers)
     -
     - +10.6 ps

These are the resizer's own figures before routing, with no parasitics on the new nets. The
detailed router then had 3,542 nets to route again, but its first iteration re-routes every
net, and it had reached 30% after 20 minutes with 11,099 violations counted when the trial was
stopped. The fast session was not run. The stage is therefore not part of the flow yet. A
check of the whole unchanged top-18 database with the router's own rule check finds 1,104
violations, against the 572 in the route log, so a later ECO result is to be compared with
1,104.

Changes after top-18 (runs top-19 to top-21)
--------------------------------------------

Top-18's sign-off reports were read path by path, and each miss below traced to one cause.

- Setup -285.4 ps at SS: the line buffer's single stage gate was copied into every column by
  the clock script, and one inverter behind ``adv_line`` drove the enables of all copies,
  132 fF at 0.8 ns of slew. The kernel loader's gate copies (-176.7 ps) had the same fault
  behind ``word_load``. The RTL now gives each column's slice of the bank registers its own
  gate, enabled by the column's advance register (CR-7), and ``flow/top_clock_after.tcl`` runs
  ``repair_design`` once the gates are copied. That repair found 20 nets over the slew limit
  in the top-19 trial and inserted 56 buffers.
- Slew at SS on 645 pins: the same shared nets, with the copies' scan enables among them.
- Hold -177.7 ps at SS into ``s_axi_rdata``: the cfg registers clocked 320 ps after the core
  registers beside them. The divider register's output carried a hold buffer and two
  rebuffers (100 ps) that repair had put on what it took for the divider's own data, and six
  trunk buffers took 230 ps to the west end.
- Port register skew 122 ps: the output reset synchronizer's flops have no clock gate and
  clocked 122 ps ahead of the mean of the port registers. The core and output synchronizers'
  flops now get four buffers each ahead of their clock pins.
- DRC: the grid's default via arrays (CR-8) and pins of 0.064 um on M6 and M7.
- Floor-plan check: the chain trace stopped after five buffers, while hold repair had left
  runs of up to thirteen on some scan links. The chains are whole, and scan shift passes on
  top-18's netlists (``make scan-shift``: 16 chains, 42,238 flops, 7,806 shift cycles).
- IR drop: each bump was one feed point. As a 16 um pad feeding its strap at nine points,
  sign-off reads 1.32% on VDD and 1.89% on VSS on top-18, within the top's 2%.

Top-19 was a trial through the tree stage in a scratch folder. It showed two faults of the
first version of these fixes, both corrected before top-20 reached its tree stage: the
divider's phase buffer sat at the centroid of its loads, so with repair kept off the
register's output that wire took 190 ps (420 ps of slew), and trunk buffers 100 um apart
took 285 ps where six 50 um apart had taken 230 ps.

Flat timing at the tree stage, with estimated wires for the top and the routed tile
(``flow/checks``, one corner a session):

.. list-table::
   :header-rows: 1

   * - figure
     - top-19 trial
     - top-20
   * - func setup at SS
     - -41.1 ps (``u_kernel_loader.in_flight`` to a kernel SRAM's chip enable)
     - -53.2 ps (``scan_in[0]`` to a scan input of the zone table)
   * - func hold at SS
     - -151.8 ps (core to cfg, into ``s_axi_rdata``)
     - -39.1 ps (the same paths)
   * - func hold at FF
     - not run
     - -38.7 ps, 853 endpoints (scan inputs behind the divider register)
   * - hold buffers in the top
     - 6,626
     - 8,102

Top-21 takes the cfg clock from a clock gate at the root whose enable toggles every core
cycle (25% duty), in place of the divider register and the test-mode mux (CR-1). In a trial
of that change through the tree stage, at SS with estimated wires, the cfg registers clocked
at 381 to 482 ps (mean 468 ps) against 623 to 725 ps in top-18, level with the core
registers at the west end (mean 474 ps), and the worst core to cfg hold was +142.2 ps.

Run top-20
----------

Top-20 rebuilt the top from synthesis at commit ``4a4f4f6``: the line buffer's gates by
column, synthesis without FSM re-encoding, the grid's stacks at a 78 nm cut pitch, the wider
pins and pin lanes, repair after the gate copies, the delayed reset synchronizers and the
phase buffer beside the divider. The cfg clock is still the divider register's. Its sign-off
ran from a checkout of that commit (``build/signoff/psf_top`` of that checkout), with the drc
group in a run of its own.

.. list-table::
   :header-rows: 1

   * - figure
     - top-18
     - top-20
   * - tree stage, flow's own setup / hold (both corners in one session)
     - -66.2 / -280.3 ps
     - -47.0 / -152.3 ps
   * - hold buffers in the top
     - 6,282
     - 8,102
   * - global route overflow, wire length
     - 0, 1,107,373 um
     - 0, 1,107,938 um
   * - detailed route: first pass, final, time at 8 threads
     - 20,110, 572, 2 h 29 min
     - 16,877, 4, 2 h 0 min
   * - sign-off setup at SS
     - -285.4 ps, 173 endpoints
     - -128.2 ps, 131 endpoints
   * - sign-off hold at SS / FF
     - -177.7 / -86.4 ps
     - -60.7 / -80.0 ps
   * - pins over the slew limit at SS
     - 645
     - 426
   * - port register skew at SS
     - 122 ps
     - 101 ps
   * - static IR drop VDD / VSS
     - 1.32% / 1.89% (bump pads)
     - within 2% / 2.054%
   * - LVS shorts
     - 5
     - 75
   * - DRC markers outside the stock classes (261 windows)
     - 39,501 V6.S.1-2-3, 1,396 M6.W.2, 312 M6.W.3, 4 M7.W.3, 6 M5.AUX.3
     - 195 M5.AUX.3, 2 M5.S.2
   * - groups passed
     - 17, lock and antenna among them
     - 18; lock not compared (the checkout has no lock folder beside it), antenna not applicable

The widened lanes removed the 561 M5 violations beside the tiles' pins, and the router ended
with four M4 minimum-area marks at SRAM pin rows::

    violation type: Recheck
        srcs: net:u_line_bank_1_narrow.read_data\[97\]
        bbox = (323.3630, 116.8560) - (323.4010, 116.8800) on Layer M4

The setup miss is now the kernel loader's ``window_lane`` registers into the kernel SRAMs'
write data (-128.2 ps), on typical-only SRAM views. The hold misses at SS are scan inputs into
scan flops of the east output registers (``scan_in[5]`` to ``output_word[200]``, -60.7 ps) and
the core to cfg paths into ``s_axi_rdata`` (-58.1 ps, from -177.7 ps). At FF they are the line
buffer SRAMs' inputs (-80.0 ps). The sign-off slew misses are no longer the copied gates'
shared nets but long nets with repair buffers (worst 0.58 ns) and the kernel loader's control
gate enables (0.48 ns at TT). The 75 LVS shorts join top nets to the tiles' retire outputs in
columns 4 and 6, and were not traced to their place in this pass. The drop on VSS rose above
2% with the grid's smaller via arrays.

The DRC run of its own (261 of the die's 1,302 windows, 73 minutes) found none of the grid's
via markers and none at the pins. What remains is 195 bent M5 wires (M5.AUX.3) and two M5
spacing marks, all near the upper tiles' pin edge at y 130.7 um, which the router left.

The levels group failed in this run because the tile's GDS had been written again (same
content, new time stamps) by later make runs after the tile's own sign-off. The tile was then
signed off again (``SIGNOFF PASS``), but on the current RTL, whose cfg clock files changed
after top-20's commit, so levels still fails for top-20 and passes only for a top run on the
current RTL. The record group failed on its pending row: the top's figures are now recorded in ``runs/signoff.csv`` (written by
``signoff run --record``).

Run top-21 to global routing
----------------------------

Top-21 starts from commit ``1187ae5``: top-20's changes, the cfg clock from a clock gate at the
root (CR-1) and the scan chains through each tile first. It ran through global routing in
this pass and is not routed. At the tree stage, with estimated wires for the top and the
routed tile (``flow/checks``, one corner a session):

.. list-table::
   :header-rows: 1

   * - figure
     - top-20
     - top-21
   * - func setup at SS
     - -53.2 ps
     - -29.8 ps (``ill_ready`` to the output register's gate)
   * - func hold at SS
     - -39.1 ps (core to cfg)
     - -10.1 ps (a seed valid register into column 1)
   * - func hold at FF
     - -38.7 ps, 853 endpoints
     - -65.4 ps, 921 endpoints (tile retire outputs into column registers)
   * - hold buffers in the top
     - 8,102
     - 8,563
   * - cfg_clk at its registers at SS (estimated wires)
     - not run
     - 462 to 560 ps, skew 98.3 ps
   * - global route overflow, wire length
     - 0, 1,107,938 um
     - 0, 1,014,723 um

The estimate reads clock insertion about 100 ps above the routed figures (top-18's cfg
registers: 707 to 808 ps estimated in the top-19 trial, 600 to 704 ps routed). The core
clock's earliest sink in top-21 is the cfg gate's phase register beside the root (90 ps),
which the next run should clock from a column tap like the other spine registers.


Timing ECO stage
----------------

The ECO is now a stage of the flow between route and finish (``make top-eco``, which
``make top-final`` runs). It starts from ``5_3_fillcell.odb`` and writes its result over
``5_route.odb``. Each corner has a repair session of its own, slew, setup and hold at SS and
then hold at FF, and each reads a SPEF extracted from its input database in a separate
session. The repair sessions remove the wires of the nets of new, resized and moved cells,
and one routing session routes those nets for both corners. It differs from the trial above
in four points:

- The untouched nets are not frozen. The router keeps nearly all of them where they are as
  long as their wires are its own and not rewritten by an extraction (gcd: 4 of 380 changed,
  tile: 265 of 15,789). Freezing them as special nets, with
  their guides set aside, did not hold them. Most likely the router kept the design it had
  read for pin access, before the nets were frozen, and routed them again without guides.
- Only the nets of changed cells are routed again, not the nets whose wires cross those
  cells. The router moves such a wire itself where it is in the way.
- Setup is repaired by sizing alone, and the global router is made to read the database's
  guides before the first change, since the first resized cell crashed it otherwise.
- Where a new cell finds no gap among the locked cells, legalisation runs again with every
  cell free, and the cells it moves count as changed.

On ORFS's gcd, at SS and FF with a hold margin of 40 ps, 2 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - after the stage
   * - setup WNS at SS
     - -785.6 ps
     - -789.6 ps
   * - hold WNS at SS
     - -11.6 ps
     - +39.5 ps
   * - setup WNS at FF
     - -242.1 ps
     - -244.0 ps
   * - hold WNS at FF
     - +28.6 ps
     - +50.1 ps
   * - router violations at the end
     - 0
     - 0
   * - markers of the router's rule check over the whole die
     - 5
     - 5

The SS session added 37 hold buffers and resized one cell, and its legalisation moved 7 more.
The routing session routed 98 nets, and the router changed 4 of the 380 nets it was not asked
to route. The stage took 4 minutes, 3.3 of them in routing. The routing session was also
tried four ways on an earlier repaired database of gcd (21 hold buffers, before the repair
read the flow's list of cells not to use); the first row routes the unchanged database:

.. list-table::
   :header-rows: 1

   * - routing session
     - nets routed
     - other nets changed
     - router violations
     - rule check markers
     - time
   * - no change, routed database read as it is
     - 0
     - 5 of 441
     - 0
     - 5
     - 1.3 min
   * - changed nets only
     - 87
     - 3 of 375
     - 0
     - 6
     - 1.7 min
   * - changed nets and the nets over changed cells
     - 169
     - 3 of 293
     - 0
     - 5
     - 2.1 min
   * - the same, other nets frozen as special nets
     - 169
     - 76 of 283
     - 15
     - 20
     - 15.5 min

The setup losses at SS come from the hold buffers; gcd's SS setup cannot be met at its
310 ps clock.

On a copy of the routed tile from the current inputs, at 4 threads, the SS session changed
nothing (setup +69.5 ps, hold +32.6 ps) and the FF session added 51 hold buffers (hold +11.2 ps,
+15.0 ps by the resizer's estimate). The routing session routed 102 nets in 75 minutes. Its
first iteration took 19 minutes, against 15.5 minutes for the first iteration of the tile's
own route at 8 threads, and its violations went from 415 to 392, 388, 7 and 0. It changed 265
of the 15,789 other nets. After the stage, hold is +13.5 ps at FF and +35.1 ps at SS, setup
+69.6 ps at SS and +342.6 ps at FF. The rule check over the whole die gives 135 markers
against 139 on the routed tile, of the same kinds, and there is no antenna violation. The
whole stage took 79 minutes.

The stage has not run on the top. Its routing session there costs at least a full first
routing iteration (top-18's trial had done 30% of one after 20 minutes at 4 threads), and the
later iterations add to it.
