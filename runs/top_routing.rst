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
