Routing markers at the supply stacks and run top-39
====================================================

At ``f23c1ba``, ``make signoff`` from a clean checkout stopped in the top's route stage on two
machines. After its last pass at 12 threads the router left two markers on M3, and the stage's
marker check ended the flow::

    [ERROR FLW-0991] 2 routing markers left, among them: srcs: net:_10454_ net:VSS; bbox = (84.5460, 108.5560) - (84.5610, 108.5570) on Layer M3; srcs: net:VSS net:clknet_3_6__leaf_u_kernel_loader.write_c

Neither level was signed off and no hand-off view was written.

Cause
-----

We read the supply shapes of run top-39's floor plan, whose power grid script has not
changed since ``f23c1ba``, round the first marker. The spine's M5 straps stand at x = 84.552
to 84.768 um (VSS) and 84.84 to 85.056 um (VDD), and at each crossing of a strap with an M2
rail pdngen builds a stack of vias from M2 to M5 with an M3 pad of 0.198 x 0.034 um across
M3's direction. The VSS pad on the rail at y = 108.54 um spans x = 84.561 to 84.759 um and
y = 108.523 to 108.557 um, so the marker's box is the corner of that pad. The one marker of
top-36e's ECO routing, kept in ``tests/cases/route_marker_drc.rpt``, lay against such a pad
of VDD. These pads stand at every strap and rail crossing of the spine, and the router
avoided all but these. Top-37 and top-38, with the same grid at 8 threads, routed with no
marker, and the two markers came with the 12 threads and the late-leaf buffers of ``f23c1ba``;
which of the two changed the routes round these pads was not traced.

A mend ahead of the ECO stage was tried and dropped
---------------------------------------------------

The first mend ran the router again on the routed database in a stage of its own. Probes on
the routed tile (3 threads) showed what that costs:

.. list-table::
   :header-rows: 1

   * - probe on the routed tile
     - first pass
     - second pass
   * - router run again, nothing changed
     - 382 violations, 27 min
     - 382 violations, 28 min
   * - VSS bar of 2 um on M3 across 23 nets, their wires cleared
     - 841 violations
     - 457 violations (stopped)

The 382 violations of the unchanged tile are all metal spacing on M1 (137) and M2 (245), 316
of them against VDD or VSS, mostly on the tile's clock gate output nets, which keep the tree's
routing rule. The router did not reduce them. A run of the router over a routed layout so
costs a full detailed route and sees markers that the first route did not have. The router's
stand-alone checker (``drt::check_drc``) reported 139 markers over the same routed tile, which
signed off with no drc finding, so it cannot judge a mend either.

The ECO stage routes every signal net again anyway, so the route stage's markers are now
handed to it (``flow/top_route_markers.tcl``, FLW-0975), and the ECO routing also clears the
wires of each clock net that a marker names (FLW-0909). Markers that the ECO routing leaves are
mended by clearing the wires of the nets that they name and running the router again, up to
three rounds, and a marker left after that stops the stage (``flow/marker_mend.tcl``,
FLW-0991). The fault case of the landing checks feeds the mend top-36e's report, whose net is
not in the tile: the mend stops with FLW-0991 and keeps the database.

Run top-39
----------

Top-39 is the top of commit ``88af8ff`` (RTL of ``b8092cf``, 12 threads) from a clean build
folder, with the tile of tile-12 built again from its unchanged inputs, whose sign-off run
passed with tile-12's figures (setup +69.5 ps at SS, hold +11.2 ps at FF). It is the first
layout with the late groups' buffers beside their root's driver (CR-35).

.. list-table::
   :header-rows: 1

   * - stage
     - top-39
   * - tree stage, late-register rounds
     - 1,347 late registers on 160 buffers at their trees' roots; 116 sinks after the late edge
       of 505.4 ps (placement estimate)
   * - global routing, slow session
     - overflow 0; setup -212.3 ps before repair, -90.4 ps after it (SS)
   * - global routing, hold session at FF
     - hold -51.3 ps before it, 1,147 hold buffers, -55.4 ps after it
   * - detailed routing, violations after each pass
     - 32,870; 6,629; 5,577; 765; 259; 149; 55; 48; 48; 4 from the tenth pass, 3 from the 18th, 2
       from the 31st to the last

The route stage took 2 h 45 min and left exactly the two markers of ``f23c1ba``, at the same
boxes, the second against the VSS pad of the same strap at y = 110.16 um. The route is
deterministic at a fixed thread count, so the route stage of ``88af8ff`` repeats the one that
stopped ``make signoff``. It now ends with::

    [WARNING FLW-0975] 2 routing markers left for the ECO stage's routing.

The hold session's repair left the worst hold slack at FF worse than it found it; the cause
was not traced in this run.

The ECO stage was started on the routed top-39. Its extraction sessions and repair sessions
ended, and its routing session had begun when this was written (``5_4_eco_*.log``):

.. list-table::
   :header-rows: 1

   * - ECO session
     - setup, SS
     - hold
   * - extraction of the routed top
     - -112.8 ps (TNS -861 ps)
     - -9.8 ps at SS
   * - slow repair (734 slew and 13 capacitance misses, 604 buffers, 83 resized)
     - +3.0 ps, estimated
     - +10.2 ps at SS, estimated
   * - extraction after the slow repair, fast corner
     - 
     - -42.1 ps at FF (TNS -1.10 ns)
   * - fast repair (40 hold buffers)
     - 
     - +10.0 ps at FF, estimated

The routing session named the two nets of the route stage's markers (FLW-0909) and kept 1,563
clock nets' guides. Routed top-37 read hold -89.6 ps at FF at sign-off before its ECO stage;
top-39's -42.1 ps comes from the ECO stage's own extraction and is not a sign-off figure. Not run
yet on top-39: the end of the ECO stage, finish, sign-off, the own checks, the scan shift
simulation and the hand-off views.
