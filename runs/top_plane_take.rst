Plane starts at the take, AXI order and reset copies
=====================================================

Three faults of the top's RTL were found by tests at the block's ports and by a review of the
reset crossings. The tile's RTL is not affected. Each mend was preceded by a test or check that
fails on the RTL before it.

Faults and mends
----------------

- Plane starts (``7290412``). The unpacker copied the zone table, and decided whether a plane
  runs (``accepting = in_plane | ctrl_enable``), when the plane-start word reached the head of
  the pin register and skid buffer with the previous plane complete. Behind a full plane that is
  up to about 30 cycles after the take, and behind padding up to about 8,000 cycles. A zone-table
  write presented after the take reached the new plane, and a CTRL write of 0 after the take left
  the plane's start word taken and the plane stopped. The region input now keeps a copy of the
  table that each plane-start take refreshes, looks each word's slot up while the word is in the
  pin register, and carries the slot and the enable as taken through the skid buffer.
- AXI order (``d0e54d7``). arready looked only at the read channel, so a read presented with a
  write of the same register, while an earlier write's response waited, was taken at once and
  done before the write. arready now also stays low while a write address or data beat is held.
- Reset crossings (``eff3c33``). The synchronizers clear without a clock, so their outputs
  change at any moment in a cycle. ``ctrl_enable = enable_register & ~cfg_reset`` took the raw
  cfg reset into the unpacker, and the kernel window's ``core_in_reset`` and ``result_toggle``
  took the raw core reset at one handover edge. Every register now takes its reset from a
  registered copy, and the other domain's reset only through a copy on its own clock. The
  control's copies load the synchronizer's middle stage, so they are released at the same edge
  as the synchronizer output. A first version released them one edge later, and ``test=core_reset``
  then failed: a kernel-window read in the first cycle after the reset answered SLVERR.

Tests before and after
----------------------

The bench tests were written from the interface note, and run on the RTL before and after
each mend (seeds 13 to 17 alone, and in their sign-off runs).

.. list-table::
   :header-rows: 1

   * - test
     - before the mend
     - after
   * - ``zone_behind_plane``
     - plane B word 0, pixel (0, 0): expected 7396, seen 7892 (slot 9 in place of 4)
     - pass
   * - ``zone_during_padding``
     - plane B word 0, pixel (0, 0): expected 26523, seen 6453
     - pass
   * - ``enable_behind_plane``
     - plane B: 0 of 8,160 words in 24,900 cycles, 2 words taken, PLANES_IN 1
     - pass
   * - ``enable_during_padding``
     - as above
     - pass
   * - ``axi_order``
     - the read returned the first write's value (AR taken at edge 2, the second AW at edge 22)
     - pass
   * - ``make checks-reset-crossing`` on the synthesized top
     - 471 findings, among them the unpacker's registers through ``ctrl_enable``, ``kw_request``,
       ``core_in_reset`` and ``result_toggle``
     - 0 findings, 14 reset copies

The reset-crossing check first reported 29 endpoints on the new RTL, all in the transfer logic
of the region input, the output and the AXI slave, which takes the gated ready or valid output
and so the raw synchronizer output. Those registers belong to the synchronizer's own domain and
are reset by the copies one edge later. The check now follows a gated output into its transfer
logic and requires that logic to stay in the synchronizer's own domain, and it accepts a
register of the own domain only when no other domain reads it. Its fault case plants the cfg
synchronizer on a column's clock-gate enable and a broadcast register, and the check names both.

Layout: top-36
--------------

Top-36 is a run of the whole top from synthesis at commit ``163aaff``, with the RTL of ``7290412``
and the flow of that commit (the output reset synchronizer's fifth delay buffer of ``1facd32``
among it), 8 threads, against the views of the tile built at ``c454822`` (tile-12 below). Its
figures come from the stage logs and, for top-36e, from sign-off and the project's own checks.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, SS (ps)
     - hold, FF (ps)
     - notes
   * - placement (ideal clocks)
     - +36.9
     - -14.7
     - 30,613 cells, 83.5% utilization
   * - tree stage, slow session
     - -7.35 to +1.65
     -
     - 679 hold buffers
   * - tree stage, fast session
     -
     - -29.11 to +5.06
     - 2,346 hold buffers
   * - global routing, slow session
     - -131.0 before repair, -115.4 after repair and the move of 343 cells off the tiles
     -
     - no overflow; TNS -499 ps
   * - global routing, fast session
     -
     - -45.63 before, -58.31 after 1,954 buffers and a new global route
     - TNS -9,494 to -1,779 ps
   * - detailed routing
     -
     -
     - no violation after ten passes (22,565; 4,657; 3,624; 385; 99; 36; 25; 16; 16; 0), 58 min
   * - ECO stage, slow session (routed parasitics, estimates for changed nets)
     - -110.48 to +8.66
     -
     - 69 buffers (slew and load), 18 hold buffers
   * - ECO stage, fast session
     -
     - -45.53 to +10.01
     - 597 registers behind tile outputs with 20 ps of hold uncertainty (FLW-989); the resizer reported 98 hold buffers, the session counted 1,298 new cells against its input (FLW-972), a difference not traced
   * - ECO stage, routing session
     - -83.04 (extracted)
     - +0.58 (extracted)
     - every signal net routed again from its guides: 35,543 violations at the first pass, 20 at the twelfth, 1 from the sixteenth to the twenty-first, 1 h 47 min
   * - top-36e at sign-off
     - -83.0, 15 of 19,505 endpoints, TNS -541
     - +0.6
     - the flow's own extraction agrees within 0.1 ps

The ECO stage's slow session read +8.66 ps where its routed result read -83.0 ps. The worst path
runs from the kernel loader's ``read_lane[0]`` through four buffers and an inverter to kernel port
0's ``merge_lane[0]``, with 97.8 ps and 69.9 ps of wire delay on two of its nets. The session
changed one cell of it, ``place11961``, from BUFx3 in LVT to BUFx3 in SLVT. A probe that made the
same change on the routed database before the ECO stage, keeping the routed parasitics, read
-83.7 ps (before the change -110.5 ps; ``tests/cases/eco_resize_probe.tcl``). The session times the nets of a changed cell from
placement estimates, which leave out most of those two long nets' delay, so it counted the path
as repaired. The stage repairs setup by sizing alone, and sizing cannot repair this path.

The path's cells, read from the routed database after the ECO stage: ``read_lane[0]`` stands at
x = 63.9 um, at the west end of the spine. Its net runs east through two buffers to the inverter
``_21785_`` at x = 387.5 um, the one inverter that synthesis shares among the lane bit's loads,
which also drives two loads beside it at x = 375 to 386 um. The inverted bit comes back west
through two more buffers to the merge registers of kernel ports 0 and 2 at x = 74.1 and 77.1 um.
The path crosses about 320 um of the spine twice, the pattern that CR-22 found for the window's
lane bit. A copy of the lane register for each spine end, or the shared inverter cloned by side,
would remove the crossing; either needs a new run of the top or an ECO that reroutes.

Sign-off of both levels
-----------------------

Both levels were signed off at commit ``31db7ea``, whose design files are those of ``163aaff``,
top-36e without drc (9 minutes at 8 threads) and with drc alone in a run of its own (20
minutes), the tile in one run.

.. list-table::
   :header-rows: 1

   * - level
     - result
     - failing or open groups
   * - psf_tile (tile-12)
     - SIGNOFF PASS, 27 groups pass
     - none; setup +69.5 ps, hold +11.2 ps
   * - psf_top (top-36e)
     - SIGNOFF FAIL
     - slack (setup -83.0 ps at SS), clocks (core_clk port register skew 58.1 ps at SS against
       47.1 ps, 8 of 357 port registers), electrical (134 slew pins at SS, worst 0.466 ns),
       routing (one M3 spacing marker between VDD and net20205 at 268.403, 114.210 um), IR drop
       (VSS 2.02% against 2%, VDD 1.81%) and record (the figures in ``signoff.csv`` were still
       top-29e's)

Both levels were signed off again at commit ``efb6496``, after the pending rows and
``signoff.csv`` had taken top-36e's figures (``signoff run --record`` for the top, without drc),
each level in one run with every group, the top's drc included (34 minutes at 8 threads):

- psf_tile: SIGNOFF PASS, 27 groups pass;
- psf_top: SIGNOFF OPEN, 25 groups pass, among them drc and record; routing, IR drop, slack,
  clocks and electrical are open, each with its row in ``signoff/pending``, with the figures of
  the table above.

Among the groups that pass on top-36e: drc on 236 of 1,178 windows, LVS, equivalence, the RTL
match, gate-level simulation, crossings, levels, power (201.69 mW at the bench workload) and
hold at every corner. Clock-pin slew is 55.6 ps at TT against 60 ps.

The project's own checks on the same layouts (``make own-checks`` with the sign-off outputs of
both levels):

- flat timing through both levels: func setup -83.0 ps at SS, the paths above; hold met in both
  modes at both corners, func +0.1 ps at FF (top-29e: -3.1 ps at FF), and 6,301 hold buffers in
  the top;
- clocks over both levels at SS: core_clk 366.4 to 546.3 ps, skew 180.0 ps against 100 ps;
  cfg_clk 365.7 to 427.3 ps against 420 ps, skew 61.7 ps;
- SLVT share 0.5% in the top and 0.3% in the tile, the register-file port slack, the floor plan
  (84.6% utilization) and the reset crossings pass;
- scan shift (``make scan-shift``): 16 of 16 chains, 42,952 scan flops.
- ``make handoff`` wrote the views of top-36e and tile-12, and ``make handoff-check`` passes on
  them; the bump list written from top-36e's power grid is the committed
  ``signoff/psf_top.sources.toml``, byte for byte;
- the four-state reset simulation (``make four-state``) passes on the current RTL.

The landing checks (``.ci/run``) from a clean clone at ``efb6496`` with an empty HOME: 16 passed,
0 failed.
