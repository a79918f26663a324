Tile: carry-save first multiply stage
=====================================

After run tile-6 the tile met placement only by 6.4 ps short, on the same path family as in
tile-1: the registered copy and phase select fanned out through four buffers to every tap
multiplexer, and the selected tap then went through both 16 x 6 partial products and the
adder that resolved them, all in S1. S2 held a three-operand add and had, after repair,
only 3.6 ps to spare, so moving the resolving adder there alone would not have closed.

Fix
---

- S1 reduces the 12 partial-product rows to a carry-save pair with five levels of 3:2
  compressors. The rounding constant 32 sits in a free bit of one row. S1 registers the sum,
  the carry and the carry out of the six fraction bits.
- S2 does one 22-bit add with that carry in, which gives ``(I*t + 32) >> 6``.
- Each lane has its own copy of the select register, kept apart in synthesis.

A multiplier test of every tap against 256 intensities runs in the tile's unit test, and an
exhaustive one (``make mul-full``, all 2^28 inputs) passed once.

Results
-------

Functional mode, slow corner, ideal clocks (``flow/report_place.tcl``).

.. list-table::
   :header-rows: 1

   * - figure
     - tile-6
     - tile-7 (66.0 um)
     - tile-8 (64.5 um)
   * - setup WNS (ps)
     - -6.4
     - +1.6
     - +129.5
   * - S1 multiply slack (ps)
     - -6.4
     - +147.5
     - +129.5
   * - S2 product slack (ps)
     - +3.6
     - +270.9
     - not reported
   * - cells
     - 14,799
     - 13,081
     - 13,059
   * - scan flops
     - 2,139
     - 2,183
     - 2,183
   * - utilization
     - 52.8%
     - 49.4%
     - 51.8%

In tile-7 the worst path moved to the ``kl_*`` inputs, which still had the 800 ps budget of
a loader driving all 16 tiles in one cycle. With the pieces registered beside each column
in the top (``top_reset_distribution.rst``) that budget went back to 30% of the period, and
in tile-8 the worst path is again in S1, from ``u_kernel_row.tap_select[2]`` to
``g_lane[0].u_mul_lane.partial_sum[8]``, at +129.5 ps. The smaller netlist also let the
side come down to 64.5 um to stay at 52%.
