ECO routing and the late-leaf feed trial
=======================================

Top-37's ECO stage did not finish: its routing session began with 195,168 violations in its
first pass, against 33,507 in top-37's route stage, and had reached only its third pass after
two hours (``top_kept_copies.rst``). We traced the cause on top-37's own databases and
changed the session. In parallel, run top-38 tried a mend for the late spine registers of
CR-35. It made the routed clock later, so it was not kept.

Tracing the ECO routing
-----------------------

The ECO stage's repair sessions are deterministic at a fixed thread count, so they were run
again on top-37's routed database before its ECO stage (commit ``4be3c14`` scripts, 6 threads).
The slow session again added 703 cells and resized or moved 134, and the fast one added 1,216,
as in the first run.

- The 36,513 nets that the repairs did not touch kept exactly the guides of the route stage
  (a probe compared every guide of both databases). The guides were not the cause for them.
- Keeping the untouched nets' wires and routing only the 6,489 changed nets gave the same first
  pass: 27,599, 53,666 and 82,190 violations at 20, 30 and 40% (clearing every wire: 27,431,
  53,410 and 84,075), 186,414 at its end and 57,785 after the second pass.
- The router's report after the second pass lists 31,214 markers (at most 10,000 a type). Apart
  from VDD and VSS, the 30 nets with the most markers are all nets of the slow session's slew
  and load repair (``net21407`` to ``net21862``), with 130 to 170 markers each.
  ``net21467`` alone has 167, along y = 111.5 to 112.2 um from x = 279 to 345 um on M2 to M4.

The incremental global route had laid the repair buffers' nets, up to about 70 um long, on M2
to M4 along the middle of the spine, among the cells' pins and the wires that were already
there. The session now clears every signal wire and routes all nets
globally again with the route stage's settings before detailed routing (``flow/eco_route.tcl``,
CR-36).

Keeping the untouched wires was also tried on top-38's ECO stage, and the router stopped in
its first pass on a pin of an untouched scan flop, as it had on top-29's::

    [ERROR DRT-1231] Pin ill_data\[94\]$_DFF_P_/SE does not have access point

Run top-38: feed buffers for the late groups
-------------------------------------------

Top-38 (commit ``8700a15``, 8 threads) is top-37 with one change in the late-register moves
after the clock tree build. A tree root that gets more than four late groups in a round feeds
them through BUFx12f buffers, one for each run of up to eight groups from west to east, each at
the centre of its groups, so that the gate's own net no longer reaches every group buffer.

.. list-table::
   :header-rows: 1

   * - figure
     - top-37
     - top-38
   * - tree stage: sinks after the late edge (505.4 ps, placement estimate)
     - 672
     - 548
   * - tree stage: registers estimated after 540 ps
     - 103
     - 0
   * - global routing, slow session: setup before and after repair
     - -222.3, -11.6 ps
     - -170.4, -72.3 ps
   * - global routing, fast session: hold after repair
     - -113.9 ps (2,183 buffers)
     - -38.1 ps (2,923 buffers)
   * - detailed routing
     - no violation after 14 passes
     - no violation after 15 passes (first 34,378)
   * - routed, extracted, SS: latest core register
     - 658.4 ps
     - 709.6 ps (``kernel_write_data[497]`` on ``late_leaf_141_out``)
   * - routed, extracted, SS: latest cfg register
     - 486.3 ps
     - 501.9 ps
   * - routed, extracted, SS: tile clock pins
     - 250.4 to 278.2 ps
     - 263.2 to 296.7 ps
   * - routed, extracted: setup at SS, hold at SS
     - -98.0, -36.6 ps
     - -161.5, -11.9 ps

The routed figures are from one probe that read each run's routed database and its extracted
SPEF at SS (``5_3_fillcell``); its arrivals are higher than the own clock report's on top-37
(610.2 ps), which reads the sign-off parasitics of both levels, so only the comparison between
the two runs counts here. The feed buffers helped at the tree stage and made every routed figure
but hold worse, so the change was taken back (``e55a8b9``) and CR-35 stays open. Top-38's ECO
stage was stopped.

Top-37e
-------

The ECO stage's routing session of commit ``e55a8b9`` ran on top-37's repaired databases
above (10 threads). Its global routing ended after 13 extra iterations with no overflow in its
final table and 18 congested routing cells in its report (FLW-0968). Detailed routing ended with
no violation after 8 passes (34,227; 7,612; 6,471; 797; 175; 95; 64; 0) in 1 h 07 min
(FLW-0992). The session therefore mends the routing of CR-36.

Timing got worse. The stage's extraction sessions after the routing read:

.. list-table::
   :header-rows: 1

   * - figure
     - top-37 before the ECO stage
     - after the ECO stage
   * - setup at SS (TNS)
     - -98.0 ps (-1,820 ps)
     - -121.9 ps (-3,109 ps)
   * - hold at SS
     - -36.6 ps
     - -231.7 ps (TNS -6,276 ps)
   * - hold at FF
     - -104.6 ps (ECO fast session's start)
     - -220.0 ps (TNS -8,802 ps)

Before the stage, setup and its TNS are sign-off's figures (the flow's extraction read
-97.97 ps), hold at SS is the flow's extraction of the routed top, and hold at FF is where the
ECO stage's fast session started.

The worst hold path at FF runs from ``kl_data[841]`` into ``u_kernel_loader.hold[3][51]``. Its
capture clock passes ``u_kernel_loader.u_hold_gate_column_5``, whose output net has 17 loads and
81.9 fF, and from that gate's output to the output of ``late_leaf_156`` takes 275.9 ps. This
is the pattern of CR-35, now on the new global routes: the repairs were made on the route
stage's wires, and the new global route of every net, clock nets included, gave that late-leaf
branch another route. No finish, sign-off or own check was run on this layout, so there is no
top-37e. Keeping the clock nets' wires and routing only the signal nets again is the next step
to try.
