Supply pads on the M3 track grid, clock wires kept through the ECO stage, and run top-40
=======================================================================================

The two routing markers that stopped ``make signoff`` at ``f23c1ba``, and that top-39 left again
(``top_route_markers.rst``), lie at corners of M3 pads of the spine's supply stacks. This
record traces why those pads were hard to route beside, gives the mend in the floor plan, and
the change to the ECO stage that keeps its repairs on the clock wires that they were timed on
(CR-36, CR-37). Run top-40 is the first layout with both.

The pads
--------

pdngen joins each M2 rail to each spine M5 strap (0.216 um wide) with a stack of V2, V3 and
V4 arrays. Reading the stacks that it builds, each has two M3 enclosures across M3's
direction, centred on the strap:

.. list-table::
   :header-rows: 1

   * - via
     - M3 enclosure
   * - V2 (M2 to M3)
     - 0.198 x 0.028 um
   * - V3 (M3 to M4)
     - 0.184 x 0.034 um

M3 tracks lie at x = 0.009 + 0.036 k um from the die origin, each wire 0.018 um wide, and the
spacing is 0.018 um. With the strap offset of 1.5 um from the core edge (x = 2.16 um), every
V2 enclosure's west edge stood 15 nm from the wire of the track beside it, for example
84.561 um against a track wire ending at 84.546 um. That track is legal along the strap and
illegal beside each of the pads, one every 0.54 um. The router kept off it at all but the
two marked corners (``_10454_`` at y = 108.556 um and a kernel loader clock leaf at
y = 110.143 um), and top-36e's marker lay at such a pad of VDD.

The mend
--------

- An offset of 1.503 um puts the west edge of every enclosure on the 36 nm track pitch, so
  that both edges of both enclosures stand 18 nm from the track wires beside them
  (``flow/top_pdn.tcl``).
- pdngen adds strap pairs of its own where no strap of the pattern crosses a run of rails,
  centred in that channel: beside tiles 7 and 15 (x = 615.84 and 616.128 um) and between SRAMs
  (x = 174.1 and 444.1 um). The first floor plan with the new offset stopped on them: 1,052
  of 27,332 pads at 15 nm. ``flow/channel_straps.tcl`` now moves each strap that is off the
  pattern's offset on the M3 pitch west by less than one pitch, with the via stacks on it.
  Two other ways were tried on the same floor plan and dropped: a second strap definition for
  the east channel left the straps between the SRAMs off the grid (536 pads), and an offset of
  3.339 um, which brings a pattern pair into the east channel, left 264 pads off the grid
  between the SRAMs.
- ``flow/supply_pads.tcl`` stops the floor plan when any M3 pad of a supply stack stands
  closer than the M3 spacing to a track wire (FLW-0916). On the tile's own grid, whose
  0.12 um straps no offset can align on both sides, it stops with all 5,856 pads at 9 to
  15 nm, and with the spine's old offset laid over the tile's core it stops on 2,928 of 5,856
  (``tests/cases/supply_pads_fault.tcl``). The tile keeps its grid, since it routes and signs
  off with it.

``check_power_grid`` on top-40's floor plan gave the same result with and without the moved
straps.

Clock wires through the ECO stage
---------------------------------

Top-37's ECO stage routed its clock nets again, a late-leaf branch came out 275.9 ps long at FF,
and hold at FF fell from -104.6 to -220.0 ps (``top_eco_routing.rst``). Top-39's ECO stage kept the clock wires and their guides, but
its routing could still change them: a clock net named by a marker, the DRT-1231 fallback and
the marker mend cleared clock wires, and the router rips up any regular net beside a
violation. Probes on the routed tile (the build of the current tile inputs, 8 threads) found
one more path and tried the mend:

.. list-table::
   :header-rows: 1

   * - probe on the routed tile
     - result
   * - slow repair with a setup margin of 150 ps (to force sizing), as the flow had it
     - 738 cells resized, six leaf clock nets without wires afterwards: the resizer destroys the
       wires of every net of a cell that it resizes
   * - the same, clock cells marked dont-touch
     - stopped in hold repair (RSZ-3009, insert_buffer found no loads at a register's pin)
   * - the same, clock wires detached during the repairs and resized clock cells given their
       masters back
     - 32 clock cells reverted, all 359 clock nets with their wires; with the revert left out
       the session stopped on FLW-0926 at ``s1_column[0]``
   * - the same, clock cells marked dont-touch for the slew, load and setup repairs only
     - setup estimate +155.2 ps (+153.7 ps before), no clock cell resized, all 359 clock nets
       with their wires
   * - ECO routing (every signal net cleared) with the clock wires held as fixed shapes, 3
       threads
     - no violation after 32 min; then signal 11 in ``dbITerm::setAccessPoint`` as the router
       wrote back its access points, which it has none of for pins of special nets
   * - one signal net cleared, clock wires held, 2 threads
     - 92, 91, 91, 3, 3, 0 violations, 26 min; the same crash
   * - pin access run before the wires are held, routing with ``-no_pin_access``, on the
       repaired tile with one new buffer, 3 threads
     - 6,040; 940; 723; 372; 360; 344; 344 violations after the first seven passes, at about
       25 min a pass with the top's route beside it, where the same routing with pin access in
       the router reached 0 after its sixth; still running when this was written, so neither
       its convergence nor the absence of the crash is shown

Run top-40
----------

Top-40 is the top of commit ``5f06e55`` from a clean build folder, at 12 threads, with the
tile built again from its unchanged inputs (views in 1 h 28 min at 8 threads). Its tree stage
gave the late-register figures of top-39 (1,347 late registers on 160 buffers beside their
roots' drivers, CR-35).

.. list-table::
   :header-rows: 1

   * - stage
     - top-39
     - top-40
   * - floor plan, supply pads on M3
     - not checked
     - 27,332, each 18 nm or more from the track wires (FLW-0917); 8 channel straps moved
   * - global routing, slow session: setup before and after repair
     - -212.3, -90.4 ps
     - -129.9, -112.5 ps
   * - global routing, hold session at FF: before and after
     - -51.3, -55.4 ps (1,147 buffers)
     - -38.0, -14.9 ps (1,366 buffers)
   * - global routing overflow
     - 0
     - 0
   * - synthesis to the end of global routing
     - 2 h 17 min
     - 2 h 7 min
   * - detailed routing, violations after each pass
     - 32,870; 6,629; 5,577; 765; 259; 149; 55; 48; 48; 4 from the tenth pass, 3 from the 18th,
       2 from the 31st to the last
     - 32,008; 5,696; 4,706; 464; 211; 110; 36; 1; 1; 0
   * - route stage
     - 2 h 45 min, two markers left
     - 1 h 55 min, no marker and no antenna violation left

The route stage ended with::

    [INFO FLW-0992] No routing marker left.

The ECO stage was started on the routed top-40 with the scripts of ``d6e3410``. Its first
sessions gave (``5_4_eco_*.log``):

.. list-table::
   :header-rows: 1

   * - ECO session
     - figures
   * - extraction of the routed top
     - setup -119.3 ps at SS (TNS -1,229 ps), hold +9.0 ps at SS
   * - slow repair
     - 603 buffers in 716 nets, 80 cells resized, 5 hold buffers; setup +6.5 ps and hold +13.7 ps
       at SS estimated before 42 resized registers on clock nets got their masters back, which
       leaves the setup estimate after the repair unknown; 1,599 clock nets with their wires
   * - extraction after the slow repair, fast corner
     - hold -38.1 ps at FF (TNS -648 ps)
   * - fast repair
     - 823 hold buffers (FLW-0972; the resizer's own line reads 12, the count of its last
       round); hold +10.0 ps at FF estimated; no clock cell resized

The 42 registers that the slow repair had sized on their clock nets are why the repair sessions
now mark the cells on clock nets dont-touch for the slew, load and setup repairs (after
``d6e3410``), which the tile probe above passed. Not run on top-40 yet: the rest of its ECO
stage, finish, sign-off, the own clock report and checks, the scan shift simulation and the
hand-off views. Its routing session, with the scripts of ``d6e3410``, cleared 35,112 signal
nets, held 1,599 clock nets and left 12 global routing overflows for the detailed router.
