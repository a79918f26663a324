Kept copies, trunk guides and the routing marker stop
=====================================================

Top-36e missed setup, slew, the port register skew, IR drop on VSS and routing at sign-off
(``top_plane_take.rst``). Each miss was traced on top-36e's netlist, its routed database and
sign-off's reports, and the causes were mended together, so that the top was laid out once
more (run top-37).

Causes and mends
----------------

- Merged copies (CR-28). Synthesis merges registers that have the same input unless each of
  them is kept. Only one register of each pair carried keep, so the window lanes merged into
  ``read_lane``, ``window_sram`` into ``read_sram``, and the broadcast's ``valid[8]`` into the
  output's S7 valid copy. The copies of CR-22, CR-26 and CR-27 therefore never reached a
  netlist, and top-36e's worst path ran from ``read_lane[0]`` at the west end of the spine to the
  one inverter that served its loads, 320 um east, and back. Every copy is now kept, each kernel
  SRAM port has its own window lane register, and a load's start selects between two finished
  addresses instead of feeding the address adder (``4b1e8a9``, ``b8092cf``).
  ``make checks-kept-registers`` holds the synthesized top to the 18 registers.
- Port register skew (CR-29). The late-register moves after the tree build looked port
  registers up by RTL names and found 16 of 459, and left the scan chain ends out. They now
  use database names, count the chain ends, measure against the mean of all core registers and
  the latest tile flop, and repeat for up to four rounds.
- Trunk routing (CR-30). The global router took the trunk nets down the channels and over the
  lower tiles, unequally by side, and the east half of the tree clocked about 40 ps after the
  west half. Each trunk net now gets guides along the trunk row on M6 after the last global
  routing and in the ECO stage.
- IR drop (CR-31). The spine's current runs along its M5 straps, so they are 0.216 um wide in
  place of 0.12 um.
- Routing marker (CR-32). The ECO stage's routing left one marker, and the layout went on to
  finish. A marker now stops the route stage and the ECO stage's routing, and the top's router
  has 40 passes.
- Slew (CR-33). The ECO stage's slew and load repair now takes the flow's 20% margins.

Trials
------

- Routing only the marked net again on top-36e, the mend first tried for the marker, stopped in
  its first pass with DRT-1231 at ``sd_data[101]$_DFF_P_/SE``, a pin of a net that the trial had
  not touched. The marker mend is therefore a stop with more passes, not a local repair.
- Detailed routing of top-36's global routes with the trunk guides (``tests/cases/trunk_guides_probe.tcl``,
  6 threads) ended with no violation. ``clock_trunk_0_out`` and ``clock_trunk_1_out`` came out at
  160.5 and 161.2 um (before 193.8 and 232.0 um, with 37.8 and 62.2 um of M5), ``clock_root_out``
  at 513.6 um, and every quarter net at 83.8 to 90.4 um on M6.
- Wider spine M5 straps on top-36e's placement read 9.8 mV on VSS and 11.2 mV on VDD, against
  13.7 and 12.3 mV. M8 straps moved to an offset of 5.4 um were not taken, because they put
  VSS via stacks into the trunk row.

Layout: top-37
--------------

Top-37 is a run of the whole top from synthesis at commit ``45772e8`` (the RTL of ``b8092cf``),
8 threads, against the views of the tile built at the same commit, which are tile-12's views
again and pass sign-off with tile-12's figures. Its figures come from the stage logs and, for
top-37e, from sign-off and the project's own checks.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, SS (ps)
     - hold, FF (ps)
     - notes
   * - placement (ideal clocks)
     - +71.9
     - -13.1
     - 30,769 cells, 83.5% utilization
   * - tree stage, slow session
     - +15.04
     -
     - 934 hold buffers; late rounds moved 1,025, 343, 35 and 0 registers
   * - tree stage, fast session
     -
     - -21.86 to +8.91
     - 2,148 hold buffers
   * - global routing, slow session
     - -222.3 before repair, -11.6 after repair and the move of 516 cells off the tiles
     -
     - no overflow; 907 buffers for slew and load; TNS -1,906 to -19 ps
   * - global routing, fast session
     -
     - -43.97 before, -113.86 after 2,183 buffers and a new global route
     - TNS -8,551 to -3,982 ps; trunk guides on the seven trunk nets (FLW-0998)
   * - detailed routing
     - -98.0 (extracted)
     -
     - hold -36.6 ps at SS (extracted); no violation after 14 passes (33,507; 6,935; 5,997; 815; 229; 140; 82; 85; 17; 17; 13; 8; 8; 0), 1 h 15 min; FLW-0992
   * - ECO stage, slow session (routed parasitics, estimates for changed nets)
     - -97.97 to +0.38
     -
     - 647 buffers for slew and load, 94 cells resized, 56 hold buffers
   * - ECO stage, fast session
     -
     - -104.60 to +10.00
     - 637 registers behind tile outputs with 20 ps of hold uncertainty (FLW-989), 118 hold buffers; the session counted 1,216 new cells against its input (FLW-972)
   * - ECO stage, routing session
     -
     -
     - every signal net routed again from its guides: 195,168 violations at the first pass (top-36: 35,543), about 50 minutes; not finished when these figures were taken, so there is no top-37e

The ECO stage's routing session began with five times the violations of top-36's. Its slow
session, whose slew and load repair now takes the 20% margins of CR-33, added 647 buffers
against 69 on top-36, and those are the first difference to check; the cause was not traced.

The routed worst path before the ECO stage runs from line bank 1's narrow SRAM to
column 7's seed registers, through a NOR2x1 that drives 33 fF of wire with 429 ps of slew. The
kernel loader's lane paths of top-36e are gone from the list.

The hold session on the global routes ended at -113.86 ps at FF, against -58.31 ps for top-36.
Its worst paths end on spine registers that the late rounds moved onto leaf buffers at the
root of their tree. Each such buffer stands at the centre of its registers, so the gate's output
net reaches up to 26 of them across about 70 x 45 um of the spine unbuffered. On the global
routes the branch to ``late_leaf_27`` alone took 218 ps at FF, and column 5's seed and retire
registers clocked at up to 585 ps at SS, against 505.4 ps for the late edge at the tree stage,
where the clock wires are estimated on M5.

A trial put each late-leaf buffer beside its tree's root instead. At the tree stage it left 110
sinks late against 672, and the latest cfg register came 21 ps earlier. On the global routes,
setup at SS read -77.9 ps after repair (top-37: -11.6 ps) and hold at FF -38.8 ps after the
hold session (top-37: -113.9 ps). Its hold session then stopped on FLW-0997, because a pin of
``clock_trunk_1_0_out`` had left the trunk row. The trial was not taken; a root placement that
keeps the trunk cells in place is open.

Sign-off of top-37 before its ECO stage
---------------------------------------

So that the layout could be judged before the ECO stage ends, the routed database before the ECO stage
was finished to GDS in a build folder of its own (the flow's finish stage, 4 threads) and signed
off at commit ``45772e8``, in one run with every group (6 threads). The tile was signed off in
one run at the same commit.

.. list-table::
   :header-rows: 1

   * - check
     - target
     - listed before (top-36e)
     - top-37, before its ECO stage
   * - routing
     - no marker
     - one M3 spacing marker
     - no marker, routing group passes
   * - static IR drop, worse rail
     - 2% in the top
     - VSS 2.02%, VDD 1.81%
     - VDD 1.68% (11.7 mV), VSS 1.50% (10.5 mV), met
   * - core_clk port register skew, SS
     - 47.1 ps
     - 58.1 ps, 8 of 357 registers
     - met, clocks group passes
   * - core_clk insertion and skew over both levels, SS (own clock report)
     - 595 ps, 100 ps
     - 546.3 ps, 180.0 ps
     - 610.2 ps and 253.2 ps, both missed, set by column 5's spine registers (CR-35); the other columns' sinks span 357.0 to 483.9 ps
   * - cfg_clk insertion, SS (own clock report)
     - 420 ps
     - 427.3 ps
     - 452.3 ps, skew 60.3 ps
   * - setup, SS
     - 0
     - -83.0 ps on 15 endpoints
     - -98.0 ps on 44 endpoints (TNS -1.82 ns), before the ECO stage
   * - hold, FF
     - 0
     - +0.6 ps
     - -89.6 ps on 103 endpoints, before the ECO stage
   * - slew, SS
     - 0.32 ns
     - 134 pins, worst 0.466 ns
     - 334 pins, worst 0.676 ns, and 5 capacitance misses, before the ECO stage

- psf_tile: SIGNOFF PASS, 27 groups pass, setup +69.5 ps and hold +11.2 ps, the figures of
  tile-12.
- psf_top: SIGNOFF FAIL. 22 groups pass, among them routing, IR, clocks, LVS, equivalence,
  gatesim, crossings, levels and power (201.91 mW). Slack and electrical are open. Routing, IR and
  clocks fail only because their rows in ``signoff/pending`` were still top-36e's. Macros failed
  because the build folder of the finished copy lacked the flow's LEF copies; with them linked,
  ``--only macros`` passes. Record fails on hold, wire length and excepted endpoints against
  top-36e's record. Drc fails on eight V8.AUX.1 markers (CR-34).

The routing, IR and clock groups pass, so their rows left ``signoff/pending``. Setup, hold and
slew are what the ECO stage repairs, and its routing session had not finished.
Routed top-36 before its ECO stage read -110.5 ps of setup, and its ECO stage gained 27 ps. The
figures of top-37 before its ECO stage are therefore not yet comparable with top-36e's, and
those three misses stay open until top-37e is signed off.

The project's own checks on the same layouts (``make own-checks`` with the sign-off outputs of
both levels): the SLVT share (0.6% in the top, 0.3% in the tile), the floor plan, the
register-file port slack, the reset crossings and the kept registers pass. Flat timing fails
(setup -98.0 ps at SS; hold -90.6 ps at FF and -50.3 ps at SS, from tile 13's retire outputs into
column 5's retire registers; 5,471 hold buffers), and so does the clock report (the rows above).

The finish step of CR-34 was run on top-37's database before its ECO stage in the same build
folder. It removed the two vias (FLW-0993), and a sign-off run of the new GDS with drc, LVS, IR,
grid and routing gave: drc passes on 236 of 1,178 windows, LVS and grid pass, and IR reads the same
1.68% and 1.50%. Routing and IR fail there only on their old rows in ``signoff/pending``.

Not run on top-37: the hand-off views, the scan shift simulation and ``make signoff`` in one
piece. The landing checks (``.ci/run``) from a clean clone at ``45772e8`` with an empty HOME:
19 passed, 0 failed.
