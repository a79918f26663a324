Spine strip above the upper line-buffer SRAM
=============================================

Run top-25's detailed routing stopped with 12,873 violations after six passes, 11,616 of them
at y 110 to 120 um and x 350 to 450 um. That is the strip between the pin edge of
u_line_bank_1_wide (MYR90, 256 write data and 256 read data pins along 84 um) and the upper
tiles. Top-24, with the same floorplan, reached 13 violations there.

Diagnosis
---------

From the router's report after its fifth pass (``5_route_drc.rpt-5.rpt`` of top-25), counted
over that window:

.. list-table::
   :header-rows: 1

   * - kind
     - count
   * - Short
     - 3,831
   * - Lef58EolKeepOut
     - 3,678
   * - Metal Spacing
     - 878
   * - Lef58SpacingEndOfLine
     - 782
   * - Lef58CutSpacingTable
     - 605

Most sit on M2 (3,792) and M4 (3,339), in the first four microns above the pin edge. Of the
nets named in them, 9,149 entries are repair buffers' nets (``netNNNN``), 1,780 the SRAM's read
data and 424 its write data. The strip's usable height is four microns (15 rows, between the
1.08 um macro halos), and on top-25's global routes those rows were 75 to 90% full, with 495
hold buffers. Top-24 had the same rows at 78 to 92% with 384 hold buffers and routed, so the
strip was at its limit in both runs. Top-25 added its fast-corner hold repair on the global
routes (1,809 buffers in all), placed wherever the rows had room after global routing.

Over the whole spine, the strip above u_line_bank_1_wide was the fullest (51% of its area on
top-25's global routes, 542 um2), while the strip on the SRAM's other side held 39%. The
narrow and kernel SRAMs carry 256 data pins each on a strip of the same height.

Of the 1,284 endpoints within 10 ps of a hold miss at the fast corner after top-25's tree
stage, 579 were SRAM write data pins (review row CR-17). The SRAM hung on the register tree
of its column and clocked with its input registers, so the macro's 50 ps of hold at every
corner fell on those pins.

Fix (commit ``7aa69ea``)
------------------------

- u_line_bank_1_wide stands 1.08 um (four rows) below the middle of the spine, so that the
  strip at its pins is 7.51 um tall and the other 4.64 um.
- Each SRAM gets a BUFx4f of its own at its clock pin, fed from its column's tap, and delay
  buffers ahead of it until it clocks at most 95 ps before the latest tile flop. The spine
  registers stay within 70 ps of that flop, so the SRAMs clock ahead of their input
  registers.

Run top-27
----------

Top-27 started from top-25's synthesis (the same netlist) with the new floorplan.

.. list-table::
   :header-rows: 1

   * - figure
     - top-27
     - top-25
   * - setup at placement (SS, ideal clocks)
     - +52.5 ps
     - +65.6 ps
   * - rows 4 to 14 above u_line_bank_1_wide, placed
     - 29 to 60% (mostly 44 to 50%)
     - 46 to 62%
   * - cells in the pin strip of u_line_bank_1_wide, placed
     - 1,693 (236.6 um2 of 631.0)
     - 1,548 (208.7 um2 of 542.3)
   * - SRAM clock pins at the tree stage (clock report estimate, SS)
     - 452.2 to 495.4 ps (trial on top-25's placement)
     - 500 to 552 ps
   * - hold repair after the tree, SS and FF
     - 856 and 2,490 buffers
     - 1,037 and 4,269
   * - endpoints with hold misses at FF before that repair
     - 1,923 (worst -26.5 ps)
     - 2,458 (worst -44.9 ps)
   * - setup at SS after the tree stage's repair
     - +7.0 ps
     - +38.2 ps
   * - global routing
     - no overflow, 1,179,678 um
     - no overflow, 1,185,445 um
   * - setup at SS on the global routes, before and after repair
     - -180.2 and -21.8 ps (TNS -379.2 ps)
     - -73.8 and -32.1 ps (TNS -52.3 ps)
   * - hold at FF on the global routes, before and after its session
     - -62.4 ps on 1,075 endpoints, 1,813 buffers, -31.5 ps after the changed nets were routed again (8 kl_data registers)
     - -61.4 ps on 1,565 endpoints, 1,809 buffers, +4.0 ps
   * - setup at SS after the fast corner's hold session
     - -48.0 ps (TNS -714.9 ps, the kernel loader's word capture and kernel_address registers)
     - not measured
   * - cells, area, hold buffers on the global routes
     - 38,053, 5,915.5 um2, 5,182
     - 40,761, 6,105.1 um2, 7,924
   * - rows 4 to 14 above u_line_bank_1_wide on the global routes
     - 51 to 74%, 281 hold buffers in the strip
     - 70 to 82%, 503 hold buffers in the strip
   * - detailed routing, violations after passes 0 and 1 (12 threads)
     - 42,324 and 20,323; stopped
     - 46,299 and 23,314 (top-24: 24,699 and 4,551)

The SRAM clocks did what was asked of them: the tree stage's fast-corner hold repair took
2,490 buffers against 4,269, and the pin strip of u_line_bank_1_wide held 281 hold buffers
against 503. The strip's rows near the pins came out 10 to 20 points emptier. Detailed routing
was no better for it. After its second pass top-27 kept 20,323 violations, close to top-25's
23,314 and far from top-24's 4,551, so the strip alone does not explain why top-25 and
top-27 route so much worse than top-24. The run was stopped after that pass.

Setup at SS after the tree stage's repair was 31 ps worse than top-25's, and on the global
routes -180.2 ps before repair. After the fast corner's hold session, which sees only the fast
corner, the slow corner read -48.0 ps again (-21.8 ps after its own repair). The worst path
then is the synchronous reset from reset_middle to the kernel loader's word capture register
of SRAM 3: 879 ps of buffered wire and gates, with the capture register clocked 52.8 ps
before the launch (427.8 against 480.6 ps). The other failing endpoints (kernel_address and
the word load copies) were listed but their paths were not read.

Cause: incremental global routes of the late hold buffers
----------------------------------------------------------

Top-27's global routes and cells looked no worse than top-24's: pin counts per 5 um bin were
alike, the strip's composition was alike, and global routing of top-27's final netlist from
the start gave no overflow (1,831,210 of 9,078,440 tracks). Three trial runs of the router's
first pass on top-27's global-routing database, each on 6 threads, separated the causes:

.. list-table::
   :header-rows: 1

   * - first pass, violations at
     - 20%
     - 30%
     - 40%
     - 80%
   * - top-24 (8 threads, as routed)
     - 2,884
     - 6,125
     - 8,791
     - 14,429
   * - top-27 (12 threads, as run)
     - 5,902
     - 12,537
     - 19,092
     - 30,175
   * - top-27 without the trunk's double-width rule
     - 5,801
     - 12,312
     - not run
     - not run
   * - top-27 without the 1,836 hold buffers added after global routing, routed globally again
     - 3,031
     - 6,095
     - 9,206
     - 14,909
   * - top-27 with every cell, routed globally again from the start
     - 3,218
     - 6,335
     - not run
     - not run

The trunk's routing rule makes no difference. The buffers themselves do not either, once the
whole top is routed globally again: the router then starts as well as it did on top-24. What
the router could not use were the incremental global routes of the 2,445 cells added after
global routing, 1,813 of them the fast corner's hold buffers. Top-24 had no fast-corner
session and only the slow corner's repair cells on incremental routes, and it routed; top-25
and top-27 did not. The trials were stopped
after their first pass had shown this, so no trial has a finished route.

Since commit ``dc4ee13`` the fast corner's hold session legalizes its buffers and routes the
whole top globally again, with the flow's own arguments, in place of the incremental step.
Run top-28 takes this from top-27's tree stage.

The ECO stage's routing session gives its changed nets incremental global routes in the same
way (``flow/eco_route.tcl``). On top-24 its first pass ended with 36,300 violations against
24,699 for the first routing (``top_repair_eco.rst``), which fits the same cause; that was
not tried.

Run top-28
----------

Top-28 (commit ``dc4ee13``) took top-27's tree stage unchanged. Its global routing and the
slow corner's repair on it repeated top-27's figures exactly (setup -21.8 ps and hold +9.7 ps
at SS after repair). The fast corner's session again inserted 1,813 hold buffers on 1,075
failing endpoints (worst -62.4 ps), then routed the whole top globally from the start: no
overflow (1,832,361 of 9,078,440 tracks). Hold at FF on the new global routes read -39.1 ps
(TNS -1,219.9 ps), against -31.5 ps (TNS -133.9 ps) on top-27's incremental ones, since every
net took a new route after the session's repair. That is left to the ECO stage.

The router's first pass then tracked top-24's: 6,192 violations at 30% and 9,110 at 40%
(top-24: 6,125 and 8,791; top-27: 12,537 and 19,092).

The passes that followed: 4,900, 3,874, 423, 179, 137, 126, 126, 118, 118, 94, 76, 76, 70,
70, 70, 68, 143, 99, 91 and 90 violations, the last after the twentieth pass, where the router
stops (top-24 reached 13 after its fifth pass and none after its ninth). After the tenth pass
90 of the 94 were Rect Only on M4 and M5, and the final 90 are all Rect Only, all on the
twelve trunk nets that keep their double-width rule (CR-14), which top-24 routed without. The rule now covers M6 and M7 only
(``a3c93e4``).

Sign-off of top-28 without the ECO stage
----------------------------------------

A copy of routed top-28, with its 90 trunk violations, went through the flow's finish and
``signoff`` without drc. It passes 21 groups, LVS and equivalence among them, and fails routing
(the 90 Rect Only marks), IR drop and levels (the tile's report predated the current RTL; the
tile's sign-off, repeated at ``6e31768``, passes with the same figures). Against top-24's run
without the ECO stage:

.. list-table::
   :header-rows: 1

   * - group
     - top-24
     - top-28
   * - setup at SS
     - -70.8 ps, 26 endpoints
     - -99.4 ps, 37 endpoints (adv_line into kernel_address[14], over about 150 um of wire)
   * - hold at SS / TT / FF
     - -14.7 ps / not read / -43.2 ps (556 endpoints)
     - -1.1 ps / -19.6 ps / -39.8 ps (169 endpoints)
   * - slew pins over at SS
     - 95, worst 0.52 ns
     - 99, worst 0.61 ns; 0.55 ns at the kernel loader's gate enables at every corner
   * - port register skew at SS
     - 54.0 ps
     - 64.7 ps (seed[327], 1 of 355)
   * - clock-pin slew at TT
     - 147.7 ps, 55 pins
     - 136.9 ps, 218 pins (the kernel loader's word registers)
   * - static IR drop, worse rail
     - 1.92%
     - 2.01% (VDD, at sixteen BUFx24 of column 3's tree at one spot beside an SRAM)
   * - LVS
     - passes
     - passes

The slew at the gate enables has one cause: a tie cell drove the enables of every column copy
of a clock gate, across up to 348 um of the spine, since the copies took the gate's tied enable
net. The clock-pin slew came from leaf nets that the tree builder does not cluster (it clusters
only nets of about 200 registers or more), which drove up to 72 registers, and from the SRAMs'
own BUFx4f on the macros' 25 fF clock pins. Commit ``f81ec76`` gives each copy a tie cell of its
own, splits leaves with more than 40 registers into groups of at most 24, and drives each SRAM
clock pin from a BUFx12f, with its delay buffers ahead of that buffer. On top-29's placement at
the tree stage (clock report estimate at SS) clock pins over 60 ps fell from 183 to 5 (the
forwarded cfg_clk pin at 63.7 ps and four registers at 60.3 ps), SRAM clock pins from 116 ps
to 26 ps, and core_clk went from 453.3 to 612.7 ps (skew 159.5 ps) to 457.6 to 602.7 ps (skew
145.1 ps). Run top-30 takes this.

Run top-29
----------

Top-29 (commit ``6e31768``) took top-28's placement, with the trunk's routing rule on M6 and
M7 only, and a second round in the fast corner's hold session: repair, legalization and a
global route of the whole top, twice. Its tree stage's repairs matched top-27's (856 and 2,490
hold buffers). On its global routes the slow corner's repair left setup at -11.9 ps and hold at
+4.3 ps (top-27: -21.8 and +9.7 ps).

.. list-table::
   :header-rows: 1

   * - fast corner's session on the global routes
     - top-28 (one round)
     - top-29 (two rounds)
   * - before repair
     - -62.4 ps
     - -55.1 ps (TNS -10,198.2 ps)
   * - first round
     - 1,813 buffers, then -39.1 ps (TNS -1,219.9 ps) on the new global routes
     - 2,512 buffers, then -37.7 ps (TNS -1,220.4 ps)
   * - second round
     - none
     - 11 buffers, then -11.8 ps (TNS -18.8 ps)

The second round's repair took 38 minutes, most of it spent on one endpoint
(u_kernel_loader.hold[2][6]) that it could not bring above -2.8 ps.

Detailed routing converged with no violation after eight passes (16,999, 3,945, 3,077, 311,
61, 8, 8 and 0), in 1 h 30 min at 12 threads, with 1,058,326 um of wire and 570,960 vias. The
trunk's Rect Only marks of top-28 did not come back.

Sign-off of top-29 without the ECO stage
----------------------------------------

A copy of routed top-29 went through the flow's finish, and ``signoff`` ran every group but
drc on it, with drc in a run of its own. It gives ``SIGNOFF PARTIAL``: 24 groups pass, routing,
LVS, IR drop, equivalence, the RTL match and the level check among them, and slack, clocks
and electrical are open. The project's own checks and the scan shift simulation ran on the
same layout.

.. list-table::
   :header-rows: 1

   * - check
     - top-24 (no ECO stage)
     - top-29 (no ECO stage)
   * - setup at SS
     - -70.8 ps, 26 endpoints
     - -182.6 ps, 47 endpoints (the kernel window's lane registers into the merge registers beside the west kernel SRAMs)
   * - hold at SS / FF
     - -14.7 ps / -43.2 ps (556 endpoints)
     - met / -9.2 ps (16 endpoints, line-buffer SRAM write enables)
   * - slew pins over at SS
     - 95, worst 0.52 ns
     - 98, worst 0.64 ns
   * - port register skew at SS
     - 54.0 ps
     - 62.5 ps (seed[327], 1 of 355)
   * - clock-pin slew at TT
     - 147.7 ps, 55 pins
     - 140.5 ps, 221 pins
   * - static IR drop, worse rail
     - 1.92%
     - 1.81% (VSS; VDD 1.80%)
   * - core_clk over both levels at SS (own clock report)
     - 396.2 to 522.5 ps, skew 126.3 ps
     - 387.4 to 525.6 ps, skew 138.2 ps
   * - cfg_clk at SS (own clock report)
     - 431.8 to 539.4 ps, skew 107.6 ps
     - 418.1 to 473.3 ps, skew 55.2 ps
   * - hold buffers in the top
     - 5,659
     - 6,428
   * - scan shift
     - 16 of 16 chains
     - 16 of 16 chains, 42,935 flops

The drc run checked 236 of the die's 1,178 windows and found one class that a stock block does
not break::

    fail rule/M6.W.3: 18 of 'M6 vertical width may not be an even integer multiple of its
    minimum width' at (82.49, 71.38) in psf_top, (82.61, 71.38) in psf_top, ...

These are the clock trunk's M6 wires, 0.064 um wide under the trunk rule of CR-14, twice the
layer's 0.032 um. The technology's width table for M6 and M7 allows 0.032, 0.16, 0.288, 0.416
and 0.544 um, so the rule now takes 0.16 um with the 0.072 um spacing that the spacing table
asks of wires wider than 0.032 um. A tree stage on top-29's placement built the trunk with it,
and a global route of that tree stage, without the repairs, ended with no overflow after ten
extra iterations (1,814,635 of 9,078,402 tracks, 1,158,123 um). No run has routed it in detail.

The setup miss is new against top-28's -99.4 ps on another path: the window lane registers feed
all four kernel SRAMs' merge registers, two at each end of the spine, through repair buffer
chains with up to 0.25 ns of slew. The slow corner's repair on the global routes had met it.

ECO stage on top-29
-------------------

The ECO stage ran on the routed top-29 (``make top-final``, 6 threads). On the routed
parasitics the slow corner's session took setup from -182.6 ps (TNS -2,738.8 ps) to +0.5 ps and
repaired 57 slew misses with 19 buffers and 11 resized cells; the fast corner's session took
hold from -17.9 ps (TNS -134.0 ps) to +10.0 ps with 125 hold buffers. With their neighbours'
nets, 900 nets were routed again (top-24's trial: 6,652). The router's first pass ended with
5,490 violations (top-24's trial: 36,300) and its second with 568. Its third stopped with the
error that ended top-23's ECO trial::

    [ERROR DRT-1231] Pin u_output.g_entry\[1\].data\[194\]$_DFF_P_/SE does not have access point

The stage therefore has no routed result for top-29, and no finish or sign-off ran after it.
On the database that the routing session read, that flop has no new cell within 2 um, and its
scan enable net (39 pins) kept its wires, so it was not among the nets to route. The router
reached it in its third pass, when it rips up the nets round the violations left, which fits a
pin access computed only for the cells of the nets to route. That has not been tried out.

Run top-30
----------

Top-30 (commit ``f81ec76``) took top-29's placement with the clock leaf changes of CR-19 and
CR-20 and went through global routing with both corners' repairs.

.. list-table::
   :header-rows: 1

   * - stage
     - top-29
     - top-30
   * - hold repair after the tree, SS and FF
     - 856 and 2,490 buffers
     - 917 and 2,223
   * - setup at SS on the global routes, before and after repair
     - -142.8 and -11.9 ps (TNS -98.1 ps)
     - -144.7 and -38.0 ps (TNS -125.0 ps)
   * - hold at FF on the global routes, before repair
     - -55.1 ps (TNS -10,198.2 ps)
     - -30.9 ps (TNS -3,865.5 ps)
   * - fast corner's two rounds
     - 2,512 and 11 buffers, -11.8 ps after
     - 1,501 and 40 buffers, -10.4 ps after
   * - hold buffers before detailed routing
     - 5,888
     - 4,687

Of the 5,141 buffers in top-30's hold chains (cells named by the repair), 1,887 end at a
register's scan input, 972 at a data input and 2,287 at the input of a gate, mostly inverters
and buffers; 24 end at SRAM pins. The scan links need hold
only in shift mode, but the clocks are the same there, so these count.

Top-30 carries the trunk's 0.064 um rule, so it is rebuilt from its tree stage with the 0.16 um
rule and not routed as it stands.

Run top-31
----------

Top-31 (commit ``b594ef8``) takes top-29's placement again, with the clock leaf changes of
top-30, the trunk's 0.16 um rule and a cfg trunk of three stages up to 150 um apart in place of
six 70 um apart. Routed top-29's six cfg stages took 30 to 38 ps each, 21 to 27 ps of it in the
buffer, 184 ps in all. The tree stage's estimate puts the latest cfg register 23 ps later with
three stages (576.1 against 552.8 ps), since it takes every wire at the plain width; the gain
has to be read on the routed layout.

At global routing the slow corner's session took setup from -116.0 ps to -23.3 ps (TNS
-37.0 ps). The fast corner's first round found 966 endpoints at -37.6 ps and inserted 1,203
buffers (-26.9 ps after); the second inserted one buffer in 28 minutes (RSZ-0064), and the
global route that follows it read -50.3 ps (TNS -2,196.5 ps), worse than before that round.
Hold buffers before detailed routing: 4,349 (top-29: 5,888). Detailed routing at 8 threads
converged with no violation after ten passes (23,797, 4,134, 3,463, 291, 29, 4, 3, 2, 2, 0) in
1 h 57 min, 1,050,550 um of wire.

A finished copy of the routed top-31, without the ECO stage, was signed off without drc
(SIGNOFF PARTIAL, 24 groups pass, routing and IR drop among them):

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - top-29, route stage
     - top-31, route stage
   * - setup at SS
     - -182.6 ps
     - -98.9 ps, same window path, 17 endpoints
   * - hold at SS and FF
     - met and -9.2 ps
     - -26.3 ps and -53.3 ps (100 endpoints at FF)
   * - clock-pin slew at TT
     - 140.5 ps, 221 pins
     - 68.1 ps, 19 pins (u_column_1.bc_valid)
   * - port register skew at SS
     - 62.5 ps
     - 90.6 ps, 4 of 355 registers, seed[327] at 529.3 ps against a mean of 438.7 ps
   * - slew pins over the limit at SS
     - 98, worst 0.64 ns
     - 144, worst 0.45 ns; the kernel loader's gate enables are gone from the list
   * - IR drop, worse rail
     - 1.81%
     - 1.90%

The split leaves took the clock-pin slew from 140.5 to 68.1 ps. The late port registers are the
seed registers of column 6, which stand beside the line buffer in column 4: their clock runs
through column 4's tap, that column's copy of the stage gate, and two levels of buffers that
the tree builder put below the gate, the last driving 27 registers with 63 ps of delay (a
hold report at SS, with the late derate, puts seed[327]'s clock pin at 564.7 ps).


Scan links and hold buffers
---------------------------

Ordering each chain's links by clock arrival after the tree was the next idea for the scan
links' hold buffers. Before building it, top-30's tree stage was read at the fast corner
(placement parasitics, propagated clocks): 400 of the top's 8,007 scan links miss hold there.
Grouped by how much later the capturing flop is clocked than the launching one:

.. list-table::
   :header-rows: 1

   * - capture minus launch
     - links
     - missing hold
     - least slack
   * - -40 to -20 ps
     - 77
     - 0
     - 4.1 ps
   * - -20 to 0 ps
     - 3,868
     - 48
     - -7.3 ps
   * - 0 to 20 ps
     - 3,913
     - 257
     - -32.9 ps
   * - 20 ps and more
     - 110
     - 95
     - -65.0 ps

A direct link between flops clocked together thus has almost no hold margin against the 8 ps
uncertainty, and with the repair's 10 ps margin every link whose capture is not about 20 ps
early gets a buffer. A chain holds about 500 top flops within one column's 50 to 80 ps spread
at the fast corner, so no order gives most links that step. The idea was dropped without a run,
and the scan links' buffers stay in the count against the aim of 2,000.

ECO routing of every net on top-29
----------------------------------

The ECO stage's routing session now clears the wires of every signal net and routes them all
again from their guides, with new guides from an incremental global route for the 900 nets that
the repairs changed (commit ``9464976``). It ran on top-29's repaired database (the stage's
``5_4_eco_fast.odb``), 6 threads, alongside top-31's global and detailed routing:

.. list-table::
   :header-rows: 1

   * - session
     - violations after each pass
   * - route stage of top-29, 12 threads
     - 16,999, 3,945, 3,077, 311, 61, 8, 8, 0
   * - ECO routing, 6 threads
     - 27,673, 5,080, 4,223, 312, 72, 20, 19, 19, 0

It took 2 h 47 min and ended with no violation and no antenna violation, 1,058,592 um of wire
against the route stage's 1,058,326 um. The DRT-1231 stop did not come back.

The finished layout (top-29e: commit ``6e31768`` with the ECO routing of ``9464976``) was
signed off without drc. Hold is met now, and setup is not::

    slack setup/func/SS fail -0.11409 ns (at least 0), u_kernel_loader.window_lane[1]$_DFF_P_/QN
      to u_kernel_loader.g_port[0].merge_lane[1]$_DFF_P_/D; 30 of 19473 endpoints miss
    slack hold/func/FF pass 0.007952 ns (at least 0)
    rules/Corner_Spacing/M3 fail 1: _06164_ and net14019 at 608.139 103.476 um

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - top-29, route stage
     - top-29e, after the ECO stage
   * - setup at SS
     - -182.6 ps, 47 endpoints
     - -114.1 ps, 30 endpoints
   * - hold at FF
     - -9.2 ps, 16 endpoints
     - +8.0 ps
   * - slew pins over the limit at SS
     - 98, worst 0.64 ns
     - 32, worst 0.74 ns (wire21260/A)
   * - port register skew at SS
     - 62.5 ps (seed[327])
     - 65.3 ps (seed[327])
   * - clock-pin slew at TT
     - 140.5 ps, 221 pins
     - 143.6 ps, 203 pins
   * - routing
     - pass
     - one M3 corner spacing marker at the east end of the spine
   * - IR drop, worse rail
     - 1.81%
     - 1.80%
   * - hold buffers in the top
     - 6,428
     - 6,612

The slow corner's ECO session had put the window path at -47.2 ps after three resized cells and
at +0.5 ps in the end, reading the new and changed nets at placement estimates. Routed again,
the same path reads -114.1 ps. The window lane register stands at the west end (x = 68 um),
8 um from port 0's merge register, but its output reaches that register through one inverter
that synthesis shares among every load of the lane bit. The placer put the inverter at
x = 412 um among the 38 gates of the window's read select beside the east SRAMs, so the path
crosses the spine twice, through buffers at x = 157, 263, 300, 370, 412, 382, 300 and 186 um,
one of them at y = 179 um in a channel of the upper tile row. No repair of the routed layout
moves that inverter, and the ECO session repairs setup by sizing only. A copy of the lane bits
for each end of the spine, in the RTL, or cloning the inverter by its loads' side before
placement, would remove the detour. Neither has been made.

Flat timing through both levels (own check) misses hold at FF by up to 3.1 ps on 11 endpoints,
the retire outputs of the tiles into the column registers, which the top alone meets by at
least 8.0 ps through the tile's views.

The own checks on routed top-31 (without the ECO stage) read, at SS over both levels:

.. list-table::
   :header-rows: 1

   * - figure
     - top-29
     - top-31
   * - core_clk sinks
     - 387.4 to 525.6 ps, skew 138.2 ps
     - 364.3 to 538.5 ps, skew 174.2 ps
   * - cfg_clk registers
     - 418.1 to 473.3 ps, skew 55.2 ps
     - 400.0 to 455.7 ps, skew 55.7 ps
   * - hold buffers in the top
     - 6,428
     - 4,795
   * - SLVT share of the top
     - 0.6%
     - 0.6%

The three-stage cfg trunk took 17.6 ps off the latest cfg register, short of the 53.3 ps that
420 ps needs. The core_clk skew grew at both ends: the region input's skid registers and the
core reset synchronizer now clock at 372 ps, with the wide line-buffer SRAM at 364 ps, and
column 6's seed registers at up to 538.5 ps (CR-23). The floor-plan check passes.

On top-29e the scan shift simulation passed 16 of 16 chains, and drc in a run of its own (236 of
1,178 windows) found the 16 M6.W.3 markers of the old trunk rule and no other class beyond a
stock block's.

drc in a run of its own on routed top-31 (the same 236 of 1,178 windows) found no class beyond
a stock block's: the 0.16 um trunk rule removed the M6.W.3 markers. Sign-off then fails the drc
group only because the pending row for drc has nothing left under it, so the row was removed::

    fail pending/*: nothing fails under the pending row psf_top:drc: remove the row

The ECO stage on top-31 (``make top-final`` at commit ``51b4abd``, 8 threads) repaired 68 slew
misses with 32 buffers and 6 resized cells and took setup at SS from -98.9 ps to +5.4 ps with
5 resized cells, again at placement estimates for the changed nets, so the window path is
expected back after routing. Hold went from -26.3 ps to +10.1 ps at SS with 35 buffers and from
-57.0 ps to +10.0 ps at FF with 212. Its routing session was running when this was written.

Run top-32
----------

The machine was replaced before top-31's ECO stage had routed, and every build was lost with
it: top-31e was never signed off. Top-32 (``make top-route NUM_CORES=8`` at commit ``1f79c5e``)
is the top again from synthesis, on the routed tile-11, with three changes: the kernel
loader's read select from a lane copy clocked with the window (CR-22), the tree stage's
LATE REGISTERS step (CR-23), and the cfg gates sized to ICGx4 with the late cfg registers
moved up the cfg tree (CR-24).

At placement: 30,784 cells, 83.5% utilization, 8,007 scan flops, setup +37.9 ps at SS with
ideal clocks. At the tree stage (figures from the stage's log, at estimated wires):

- 105 gates sized (FLW-970) and 53 gate copies; the window's late edge at 543.8 ps, the port
  registers' latest at 462.8 ps and the cfg registers' at 431.9 ps;
- 333 late registers moved to 25 new leaf buffers at 8 roots (FLW-987);
- the early rounds added 77 delay buffers (the window at 435.4 to 543.8 ps, the tile pins up to
  305.1 ps), and the cfg rounds 14 (cfg registers at 401.9 to 507.7 ps);
- the slow corner's repair took setup from -19.6 ps to +13.0 ps and hold at SS from -69.0 ps to
  +10.0 ps with 922 buffers; the fast corner's hold repair found 1,630 endpoints and inserted
  2,244 buffers (-17.9 ps to +9.7 ps).

Global routing failed in its first attempt, in legalisation after the slow corner's repair
(DPL-0036 at wire17599): slew repair had put a wire buffer over a tile, beyond the legaliser's
default reach. With a 60 um reach (commit ``d48d0e6``) the second attempt routed with no
overflow (1,157,605 um of wire), but the slow corner read setup at -154.7 ps (TNS -2,825 ps)
before its repair and -151.9 ps (TNS -438 ps) after it. The worst path runs from
``u_issue.region[0]`` through the kernel load address logic to ``kernel_address[27]``: the
legaliser had moved three wire buffers of one net from over the tiles into the channels north
and south of the spine, at (71, 120), (77.8, 157.7) and (304.7, 61.8) um, so the net crosses the
spine twice (58 fF, 323 um). The run was stopped there (CR-25).

Commit ``80d12ce`` moves every core cell whose centre lies over a tile into the spine at the
same x before legalisation (FLW-988), in the global routing and ECO repairs. Its attempt on
top-32's tree stage was cut off by the session's end in the global router, with no figure.

Runs top-33, top-34 and top-35
------------------------------

The machine was replaced again before top-32's third attempt at global routing had ended, so
the tile was rebuilt (tile-11, ``SIGNOFF PASS`` with tile-10's figures) and the top started
again from synthesis. All three runs are ``make top-route NUM_CORES=8``; top-34 and top-35 ran
in clean clones of their commits with a copy of the tile's build.

Top-33 (commit ``0a879ad``, the legaliser change of CR-25) repeated top-32 exactly up to the
tree stage: placement at +37.9 ps with 30,784 cells, the same tree-stage messages and the same
repair counts. The slow corner's session on the global routes moved 254 cells from over the
tiles into the spine (FLW-988) and ended with no overflow at -30.9 ps (TNS -127 ps), against
-151.9 ps for top-32: the kernel address detour was gone. The worst path then ran from
``u_kernel_loader.window_sram[0]`` at the west end of the spine into ``kw_read_data`` at the east
end (CR-26). The fast corner's hold session took 33 s for its first round (759 endpoints,
1,177 buffers) and 88 min for its second (186 buffers), whose global routes read -30.6 ps at FF.
The session then stopped on a line of its script, which had been edited in the checkout while
it ran; its database was written, and the run was not taken further, since top-35 carries
the fixes.

Top-34 (commit ``8990d9c``, a copy of the SRAM number for the read select) placed at +69.2 ps
with 30,787 cells. Its slow corner's session on the global routes ended at -59.5 ps (TNS
-603 ps): the copy ``read_sram`` stood at the west end too (-20.4 ps into ``kw_read_data``), and
the worst path ran from the broadcast's S7 valid register at x = 174 um to the enables of the
output's skid entry gates beside column 6 at x = 540 um (CR-27). The run was stopped there.

Top-35 (commit ``a3ca76e``: two cycles for the read select into ``kw_read_data`` with an RTL
assertion, a copy of the S7 valid for the output, and one round of hold repair on the global
routes):

.. list-table::
   :header-rows: 1

   * - stage
     - top-33
     - top-35
   * - placement, setup at SS (ideal clocks), cells
     - +37.9 ps, 30,784
     - +60.1 ps, 30,712
   * - tree stage: late edge, port registers, cfg registers (estimate, SS)
     - 543.8, up to 462.8, 401.9 to 507.7 ps
     - 543.8, up to 454.6, 400.9 to 503.8 ps
   * - tree stage: setup at SS before and after repair, hold buffers at SS and FF
     - -19.6 and +13.0 ps, 922 and 2,244
     - +1.5 ps (nothing to repair), 816 and 2,287
   * - global routes, slow session: setup before and after repair and legalisation
     - -154.7 and -30.9 ps (TNS -127 ps)
     - -88.6 and -7.5 ps (TNS -9.1 ps)
   * - global routes, fast session: hold before, buffers, hold after the new routes
     - -32.1 ps, 1,177 + 186 (two rounds), -30.6 ps
     - -56.1 ps, 2,515 (one round), -11.0 ps
   * - overflow
     - 0
     - 0

Top-35's worst paths on the global routes at SS (flow constraints) are ``ill_ready`` into the
output's read pointer and gate (-9.3 and -5.1 ps) and the core reset copy into two of the kernel
loader's delivery registers (-7.5 ps). The top holds 5,618 hold buffers before detailed routing,
against the aim of fewer than 2,000: the fast corner's session on the global routes found
1,134 endpoints at up to -56.1 ps that the tree stage's repair had met on placement estimates.

Detailed routing of top-35 took 57 minutes at 8 threads and ended with no violation after
eight passes (24,406 after the first, 4,202 after the second), 1,060,373 um of wire. A finished
copy of the routed top-35, without the ECO stage, was signed off in part (``signoff run
--only slack,clocks,electrical,routing,sdc,exceptions``, its own output folder):

.. list-table::
   :header-rows: 1

   * - sign-off group
     - routed top-35, without the ECO stage
   * - routing
     - no marker; the group fails only because the pending row for routing has nothing left
       under it
   * - clocks
     - clock-pin slew 53.7 ps at TT, met (top-31: 68.1 ps); port register skew 49.1 ps at SS
       against 47.1 ps, one register of 354 (``u_clock_reset.u_output_reset_sync.stages[2]``
       at 391 ps against a mean of 440 ps)
   * - slack
     - setup -82.9 ps at SS on 24 endpoints, from the core reset copy ``reset_middle`` into the
       kernel loader's delivery registers; hold -24.6 ps at FF and -12.7 ps at TT on 29 and 9
       endpoints, scan links between the line buffer's retire registers
   * - electrical
     - slew over 0.32 ns on 179 pins at SS (worst 0.45 ns), one pin 0.1 fF over its
       capacitance limit
   * - sdc, exceptions
     - pass; the read select's multicycle paths are listed for the project's proof, which is
       the RTL assertion of CR-26

The ECO stage started on the routed top-35 at once: its slow corner's session read setup at
-82.9 ps (TNS -600.5 ps) on the extracted parasitics, repaired 86 slew misses with 37 buffers
and took setup to +0.4 ps by sizing; its fast corner's session gave 582 registers behind tile
outputs the larger hold uncertainty (FLW-989) and took hold from -36.7 ps (886 endpoints) to
+10.0 ps with 957 new cells. Its routing session was running when this was written.
