Top-24: repair on global routes, lockup latches and the ECO stage on the top
============================================================================

Top-23 met setup and slew at its tree stage but missed them on the routed wires, and its ECO
stage had not been tried on the top. This record covers the ECO trial on the routed top-23 and
run top-24, which takes the east pins of ``01f9b52``, the chains grouped by clock gate of
``8775336`` and the changes below. Figures at the tree stage use placement parasitics and are
estimates. Top-24 has the RTL of ``08fb8dd``.

ECO trial on the routed top-23
------------------------------

The ECO stage (``flow/eco_*.tcl``) ran on a copy of top-23's routed database. Its repair
sessions did what they should. At the slow corner, on the routed SPEF, setup went from -177.9 to
+4.4 ps and hold from -19.6 to +10.9 ps, with 82 buffers for 173 slew misses, 17 cells swapped to
a faster threshold and 34 hold buffers. At the fast corner, on the SPEF after those changes, hold
went from -57.9 ps (1,740 endpoints) to +10.0 ps with 2,908 new cells.

The routing session stopped early in its first pass::

    [ERROR DRT-1231] Pin kernel_write_data\[117\]$_DFF_P_/SE does not have access point

The flop sat between two new hold buffers, and its SE net kept its old wire. Three attempts
followed. A free site on each side of every new cell gave the same error at the same pin, and so
did computing pin access again before routing. A standalone ``pin_access`` on the same database
finds an access point for every pin. With the signal nets of the 3,545 cells within two sites of
a new cell routed again as well, the router passed that point. That trial was stopped in its
first pass to free the cores for top-24, so the ECO stage has not yet routed the top to the end.
``flow/eco_repair.tcl`` now keeps the free site and routes the neighbours' nets again.

Top-24
------

Changes against top-23, each for a report of top-23:

- slew and setup repair on the global routes at the slow corner (``flow/top_grt_repair.tcl``),
  since the tree stage's placement estimate missed the routed long nets;
- a lockup latch on each chain where it leaves its tile (``flow/top_scan_stitch.tcl``, CR-13);
- leaf clusters of at most 20 um in the top's tree (30 um before);
- legalisation within 60 um. The first attempt stopped in detailed placement on one kernel word
  register that global placement had left 26.5 um inside tile 9 (DPL-0036); at 60 um the furthest
  move is 38.6 um.

The stages:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement
     - setup +77.1 ps (ideal clocks), 30,757 cells, 7,996 scan flops in 16 chains with 16 lockup latches
   * - tree, estimate at SS
     - core_clk 464.3 to 604.9 ps (skew 140.6 ps), cfg_clk 449.2 to 553.3 ps (skew 104.1 ps); 30 delay buffers ahead of early sinks
   * - hold repair after the tree
     - 1,210 buffers at SS and 4,449 at FF, 5,659 in all (top-23: 7,219)
   * - global routing
     - no overflow, 1,187,283 um. Setup at SS on the global routes -203.7 ps before repair; 592 buffers for 420 slew misses, setup repaired to +0.9 ps, and -36.3 ps after the changed nets were routed again; 19 slew misses left
   * - detailed routing
     - 2 h 01 min at 8 threads, 0 violations after 20 iterations, 1,059,986 um
   * - ECO repair sessions
     - SS: setup -70.8 to +0.1 ps, hold -14.7 to +10.3 ps, 89 new cells. FF: hold -56.9 ps (1,206 endpoints) to +4.7 ps, 2,136 new cells, and the nets of 2,575 neighbours to route again
   * - ECO routing session
     - 6,652 nets to route; the router rips up every net in its first pass, which ended with 36,300 violations (the first routing's first pass: 24,699). Stopped in the second pass when this pass of work ended, so not finished

The first ECO attempt on top-24 stopped in the fast session with signal 6 in the timer, in the
stage's own loop for hold misses that the resizer leaves. The resizer had left endpoints between
0 and the 10 ps margin, not misses, and the loop inserted buffers for them. It now takes real
misses only.

Sign-off of top-24 without the ECO stage
----------------------------------------

A copy of the routed top-24 went through the flow's finish without the ECO stage, and
``signoff`` ran every group but drc on it (drc in a run of its own, not finished when this was
written). The groups that failed before pass now: routing (no router violation, the east pins
spread), IR (1.92% on the worse rail, against 2.10% in top-21; the M8 pitch is 8 um), LVS, levels
(the tile's own run passes on the same GDS) and record. Structure, equivalence and the RTL match
pass with the sixteen latches allowed.

.. list-table::
   :header-rows: 1

   * - group
     - top-23 (no ECO)
     - top-24 (no ECO)
   * - routing
     - 115 spacing marks at the east pins
     - passes, 0 router violations
   * - setup at SS
     - -177.9 ps, 31 endpoints
     - -70.8 ps, 26 endpoints (window_sram into the word and write gates' enables; kw_read_data -41 ps)
   * - hold at SS / FF
     - -19.6 / -54.7 ps (752 endpoints)
     - -14.7 ps (core to cfg into s_axi_rdata) / -43.2 ps (556 endpoints, SRAM write data and scan links)
   * - slew pins over at SS
     - 391, worst 0.75 ns
     - 95, worst 0.52 ns at one repair buffer
   * - port register skew at SS
     - 68.0 ps
     - 54.0 ps (u_column_3.tile_reset_lower early), 2 of 355
   * - clock slew at TT
     - 97.3 ps, 28 pins
     - 147.7 ps, 55 pins (kernel_write_data registers of SRAM 3)
   * - static IR drop
     - not run
     - 1.92% (passes)
   * - power at the bench workload
     - not run
     - 201.2 mW, of it 173.2 mW in the SRAMs

The 20 um leaf clusters did not help the clock slew. The leaf net of the kernel write data that
reaches 147.7 ps drives 12 registers over 38.4 fF of wire, so its registers lie far apart along
the SRAM's pin edge whatever the cluster size; this needs its own look. The setup miss at the word
gates is the same path as in top-23, 107 ps smaller after the repair on global routes; after
top-24 the gate enables are registered beside each SRAM (RTL ``ceed150``).

The project's own checks on this layout (flat through both levels, ``make own-checks``): func
setup -70.8 ps at SS, hold -14.7 ps at SS and -43.4 ps at FF (679 endpoints), 5,659 hold buffers
in the top. Scan shift passes 16 of 16 chains through the latches (42,924 flops). The links from
each tile's last flop now end at the latch, with 128.0 to 131.6 ps of hold slack at FF in shift
mode (229.7 to 238.8 ps at SS); on top-23 the same links met hold at FF by -1.8 to 74.5 ps. The
figures (``FLAT shift fast level_link`` lines of the flat check)::

    FLAT shift fast level_link u_tile_6 hold_slack_ps 128.0 to scan_lockup_6/D loads DLLx1_ASAP7_75t_L
    FLAT shift fast level_link u_tile_5 hold_slack_ps 131.6 to scan_lockup_5/D loads DLLx1_ASAP7_75t_L
