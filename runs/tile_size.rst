Tile size against register-file depth
=====================================

The register file ``psf_acc_rf`` moves the tile's size most, so we synthesised the tile
alone for each accepted depth, with ``N`` set from the flow (``make tile-size``). The
RTL itself was not changed for these trials. Synthesis is ``flow/synth.tcl`` at the slow
corner, LVT only, with the clock gates mapped to ``ICGx1_ASAP7_75t_L``.

.. list-table:: Synthesised tile, before scan replacement
   :header-rows: 1

   * - N
     - cells
     - without buffers and ties
     - flops
     - clock gates
     - area (um2)
   * - 24
     - 10,560
     - 9,835
     - 1,553
     - 41
     - 1,424
   * - 32
     - 11,729
     - 10,823
     - 1,733
     - 49
     - 1,570
   * - 40
     - 13,385
     - 12,244
     - 1,939
     - 57
     - 1,772
   * - 48
     - 14,374
     - 13,085
     - 2,131
     - 65
     - 1,900

Every depth stays well under the planned 26,000 cells. The largest accepted depth,
N = 48, comes nearest and gives about 14,400 cells. ABC's buffering varies from run to run
by about 2% of the count (a second synthesis of N = 32 gave 11,536 cells), so the table
is good to that margin.

Each step of 8 entries adds about 190 flops and 8 clock gates, and about 1,000 to 1,650
cells in all, most of them in the six read multiplexers.

Tile side at N = 48
-------------------

The RTL now fixes N at 48. Placed at a side of 60.5 um, its scan netlist filled 62% of the
core (2,117 um2 of cells in 3,401 um2). The side is therefore set from the placed cell
area, after scan replacement and placement repair, with the core 1.08 um inside the die on
every side:

- cell area 2,123 um2 / 0.52 = 4,083 um2, a core side of 63.9 um;
- 63.9 + 2 x 1.08 = 66.0 um for the die side (``PSF_TILE_SIDE`` in ``flow/common.mk``).

At 66.0 um the placed tile holds 14,792 cells at 52.7% utilization, taps included.
