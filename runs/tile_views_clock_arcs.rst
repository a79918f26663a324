Tile views: clock-tree arcs from an unbuffered clock net
========================================================

The first top placement read the tile through views written from the placed tile, and its
hold report at the fast corner was dominated by the tile outputs::

    Startpoint: u_tile_14 (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: line_retire[327]$_DFF_P_
                     0.0    0.0 ^ u_tile_14/core_clk (psf_tile)
         1    0.8    5.0 -123.5 -123.5 v u_tile_14/rt_data[39] (psf_tile)
                                -134.1   slack (VIOLATED)

A clock-to-output delay of -123.5 ps cannot be right: the view's own arc from
``core_clk`` to ``rt_data[39]`` is 57 to 163 ps at the fast corner.

Diagnosis
---------

``write_timing_model`` also writes ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
on ``core_clk``. The placed tile has no clock tree, so these came from the unbuffered clock
net, which loads the pin with 165 fF (89 and 254 ps at the fast corner). The top runs with
ideal clocks before its own tree, and its timer combined the two into the negative delay.

Fix
---

``flow/tile_views.tcl`` drops the two clock-tree arcs while the views come from the placed
tile. Views from a tile with its clock tree must keep them, since the top's tree is built
against that insertion delay.

.. list-table:: Top after placement, functional mode, same placed database
   :header-rows: 1

   * - views
     - setup WNS (ps)
     - hold WNS (ps)
   * - with clock-tree arcs
     - -52.8
     - -134.1
   * - without
     - -52.8
     - -10.5
