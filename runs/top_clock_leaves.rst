Top-25: hold on the global routes, the trunk's routing rule and the top's own clock leaves
==========================================================================================

Top-24 left four classes open that the reports traced to the clock tree and to the repair
order: the fast corner's hold after routing, the cfg insertion delay, clock-pin slew at TT and
core_clk skew over both levels. Run top-25 (commit ``04279fd``, RTL ``ceed150``) takes the
first fixes below. The trials after it, on copies of top-25's placement, rebuilt the top's
clock leaves; they are in the commits after ``04279fd`` and in no routed run yet. Figures at the
tree stage are estimates (placement parasitics; the clock report's estimate runs 15 to 80 ps
late against routed top-24).

Causes found
------------

- Hold at FF after routing (CR-15). The tree stage's fast-corner repair met hold on its
  placement estimate (+1.7 ps in top-24), but on top-24's global routes the fast corner showed
  -48.3 ps on 1,300 endpoints, and routed top-24 kept -43.2 ps. The estimate of the clock wires
  is the gap.
- cfg insertion (CR-14). On routed top-24 the six cfg trunk stages took 45 to 68 ps each, the
  buffers about 30 ps of it. The trunk's double-width rule was not in the routed database:
  global routing removed the rule from every clock net, the workaround of CR-6 for the tree
  builder's own rules, and the drawn trunk with them.
- Clock-pin slew and late sinks (CR-16). The tree builder left leaf nets up to 134 um across
  (115 um for the write data registers of kernel SRAM 3, whose pins saw 147.7 ps at TT), built
  three buffer levels under each column tap for a few dozen gates and registers, and two to
  five levels behind gates with 16 registers or fewer.
- Hold buffers (CR-17). Of the 1,284 endpoints within 10 ps of a hold miss at FF after top-25's
  slow-corner repair, 579 are SRAM write data pins, whose view holds 50 ps at every corner.

Top-25
------

Changes against top-24: registers move to the nearest sibling leaf of their gated tree, leaves
still wider than 40 um are split behind buffers, registers on functional port paths are held
within 30 ps of their mean, the early-sink margin is 70 ps (was 80), the twelve trunk nets keep
their routing rule, and hold is repaired on the global routes at both corners.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement
     - setup +65.6 ps (ideal clocks), 30,848 cells
   * - tree
     - 941 registers moved to a nearer leaf, 21 leaf nets split behind 90 buffers, 453 registers on port paths, 82 delay buffers ahead of early sinks, 10 ahead of early cfg registers; no sink later than the tile window in the stage's own estimate (19 before the change)
   * - hold repair after the tree
     - 1,037 buffers at SS and 4,269 at FF; setup +38.2 ps at SS on the estimate
   * - global routing
     - no overflow, 1,185,445 um. At SS on the global routes: setup -73.8 ps before repair, 437 buffers for 311 slew misses, -32.1 ps after the changed nets were routed again; hold -36.2 to +9.8 ps with 22 buffers. At FF, in its own session: hold -61.4 ps (1,565 endpoints) to +4.0 ps with 1,809 buffers
   * - detailed routing
     - first pass 46,299 violations (top-24: 24,699) in 36.7 min at 12 threads

Detailed routing of top-25 converged far more slowly than top-24's: 46,299 violations after the
first pass, 23,314, 21,262, 14,927, 13,607 and 12,873 after the next five (top-24: 24,699, 4,551,
3,738, 308, 64 and 13). It was stopped in its seventh pass, so
top-25 has no routed database and no sign-off run. Its cell area at global routing is 6,105.1
um2 against 5,936.2 um2 in top-24, with 7,924 hold buffers against 5,659.

The router's report after its fifth pass places 11,616 of the 12,873 violations at y 110 to 120
um, and most of them at x 350 to 450 um on M2 and M4 (end-of-line keep-out 4,836, shorts 4,639,
spacing 1,149). That is the 6.5 um strip between the pin edge of the upper wide line-buffer
SRAM (u_line_bank_1_wide, top edge at 109.1 um, 256 write data and 256 read data pins along 84
um) and the bottom of the upper tiles 12 and 13 (115.6 um). Its read data nets alone have 1,785
violations. The trunk runs at y 71 um and is not among them, so the trunk's routing rule is not
the cause; commit ``f9015da`` had already taken it back out for top-26 on the first suspicion,
and the rule can return. In a 6 um band along each SRAM's pin edge the cell area at global routing
is 30 to 57% of the band in both runs; along u_line_bank_1_wide it held 2,104 cells in top-24
(383 hold buffers) and 2,129 in top-25 (495), and along u_line_bank_1_narrow 1,537 and 1,770
(147 and 316). The strip was at the edge of what routes in top-24, and the extra hold buffers
at the SRAM pins of top-25 (CR-17) took it over. The next run needs fewer cells in the strips
above the upper SRAMs: the SRAM clocks at the tile window's lower edge with their input
registers later, so that the write data pins need no hold buffers, and a placement density
limit or padding in those strips.

Trials on top-25's placement
----------------------------

Each trial ran the tree stage again on a copy of top-25's placement with the clock scripts of
the commit named, and ``flow/checks/clock_report.py`` read the result with estimated wires.
The clock report's typical corner was a copy of the slow one, since these trials exported the
slow and fast corners only.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - core_clk at SS (ps)
     - skew (ps)
     - cfg_clk at SS (ps)
   * - top-25's own script
     - as built in top-25 (``04279fd``)
     - 464.8 to 626.5
     - 161.6
     - 497.1 to 549.9
   * - d
     - cfg leaves by the top's script, cfg gates ICGx4 (``db632d3``)
     - 471.7 to 625.9
     - 154.2
     - 435.7 to 484.5
   * - e
     - also gated nets of up to 64 registers (``51565db``)
     - 464.5 to 601.7
     - 137.2
     - 436.7 to 485.5
   * - g
     - also the taps, and early groups delayed by a chain sized to their shortfall
     - 463.9 to 596.3
     - 132.5
     - 436.7 to 485.4
   * - h
     - also gated nets of up to 200 registers
     - 462.9 to 574.0
     - 111.2
     - 436.6 to 485.4
   * - i
     - also a BUFx12f at each SRAM's clock pin (``bb5ebd3``)
     - 462.9 to 558.7
     - 95.8
     - 436.6 to 485.4

Trial f, the taps without the delay chains, left 14 early groups after the six rounds. In
trial h the two latest sinks were SRAM clock pins with 183 ps and 119 ps of slew (a 25 fF
pin on a group net or behind a BUFx4f); trial i gives each SRAM its own BUFx12f. The latest
sinks of trial i are the write data registers of kernel SRAM 3 (558.7 ps) and the earliest the
broadcast registers (462.9 ps). cfg_clk stays over 420 ps in every trial: its trunk alone takes
about 275 ps on routed top-24.

The tree stage's repair sessions on trial i's tree inserted 755 hold buffers at SS and 5,009 at
FF (top-25: 1,037 and 4,269), and setup at SS after repair was +12.3 ps on the estimate (top-25:
+38.2 ps). The clock structure alone therefore does not bring the hold buffers under 2,000. Of
the 1,284 endpoints within 10 ps of a hold miss at FF after top-25's slow-corner repair, 579 end
at SRAM write data pins (CR-17), 339 at scan inputs of spine flops, 141 at data inputs of spine
flops from spine flops and 137 at data inputs from ports. Why the scan links between spine
flops miss hold at FF has not been traced yet.

Trial j held the registers that drive SRAM inputs (968 of them, paths through logic included)
at least 60 ps after their SRAM's clock, inside the tile window. The fast corner's repair then
found 2,522 endpoints and inserted 4,980 buffers (trial i: 2,517 and 5,009), and setup at SS
before repair fell from -14.7 to -61.4 ps. The SRAM clock pins of trial i sit at 500 to 552 ps,
in the upper half of the window, so the registers behind them had little room to clock later.
The change was not kept. Clocking the SRAMs at the window's lower edge comes first.


Top-26
------

Run top-26 (commit ``f9015da``: the clock scripts of trial i, the trunk without its routing rule)
started from top-25's placement and was stopped before detailed routing, since its routing would
meet the strip above u_line_bank_1_wide unchanged.

.. list-table::
   :header-rows: 1

   * - stage
     - top-26
     - top-25
   * - tree: delay buffers ahead of early sinks
     - 834
     - 82
   * - hold repair after the tree, SS and FF
     - 755 and 5,009 buffers
     - 1,037 and 4,269
   * - global routing
     - no overflow, 1,168,332 um
     - no overflow, 1,185,445 um
   * - setup at SS on the global routes, before and after repair
     - -103.8 and -71.6 ps (TNS -582.0 ps)
     - -73.8 and -32.1 ps (TNS -52.3 ps)
   * - hold at SS on the global routes, before and after repair
     - -32.0 and -16.1 ps
     - -36.2 and +9.8 ps
   * - hold at FF on the global routes, before and after repair
     - -109.6 ps on 1,609 endpoints (TNS -33,115.7 ps), 4,253 buffers, -25.9 ps after the changed nets were routed again
     - -61.4 ps on 1,565 endpoints (TNS -9,958.9 ps), 1,809 buffers, +4.0 ps

The trials' gain in skew was judged at SS on placement estimates. On the global routes the new
leaves cost about 40 ps of setup at SS and more than doubled the fast corner's hold repair. Why
has not been traced; the sinks moved behind chains of up to six BUFx4f delay buffers are the
first suspects, since their delay was sized at SS. The flow's clock scripts went back to
top-25's (``04279fd``) in the commit that records this run, with the trunk's routing rule.
``bb5ebd3`` keeps the new leaves for a later attempt.
