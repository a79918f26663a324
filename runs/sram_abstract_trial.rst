SRAM abstract trial
===================

The top places its eight SRAMs rotated, with their M4 signal pins in a row along the south
(R90) or north (MYR90) edge, and reads copies of the kit's two SRAM abstracts in which the M4
supply straps start 0.144 um and the M4 blockage 0.1 um in from the pin edge
(``flow/mend_sram_lef.py``). The copies date from before the floor plan moved every SRAM onto
its pin tracks (every signal pin centred on an M5 track and halfway between two M4 tracks), so
this trial asks whether the kit's own abstracts route now that the pins sit on their tracks.
They do not: pin access finds no access point on any signal pin of either kind, in either
orientation, and the copies stay.

Trial
-----

``tests/cases/sram_abstract_trial.tcl`` holds one SRAM at the position of an SRAM of the same
kind and orientation in top-20 (``u_kernel_sram_0``, ``u_kernel_sram_2``,
``u_line_bank_0_wide`` and ``u_line_bank_1_wide``), with the top's die origin, core margin,
rows and halo, tracks, mesh and SRAM via stacks, routing layers M2 to M7 (clock M4 to M7) and
layer adjustments. It moves the macro onto its pin tracks with the floor plan's own snapping,
which gave the same moves as in top-20 for all four, for example (12, 0) nm for the narrow SRAM
at R90 and (-6, 18) nm for the wide one. Each read bit feeds a register that drives the
matching write bit, and the address and enables come from registers too, so every signal pin is
on a net (138 registers for ``fakeram_256x128``, 266 for ``fakeram7_256x256``). The trial then
runs pin access, global routing and up to 20 passes of detailed routing at 2 threads. Pin
access stops the tool at the first pin it cannot reach, so the trial takes each such pin off
its net and runs pin access again, which lists every failing pin in one session. ``rd_out[1]``
and ``rd_out[2]`` also fail in a fresh session with the pins before them taken off, so the list
is not an effect of the repeated runs.

With the kit's abstracts, every signal pin fails::

    [INFO FLW-0971] u_macro fakeram_256x128 R90 moved by (12, 0) nm to (87.384, 83.160) - (171.384, 99.880).
    [ERROR DRT-0073] No access point for u_macro/rd_out[0] (fakeram_256x128).
    [ERROR DRT-0073] No access point for u_macro/rd_out[1] (fakeram_256x128).
    [ERROR DRT-0073] No access point for u_macro/rd_out[2] (fakeram_256x128).
    ...
    [WARNING FLW-0974] fakeram_256x128 R90: 267 pins with no access point.

With the copies, pin access reaches every pin and the router ends clean, except for one
minimum-area mark on the wide SRAM at R90, of the kind top-20 ended with at its SRAM pin rows::

    violation type: Recheck
        srcs: net:write_data[25]
        bbox = (218.0510, 83.4480) - (218.0890, 83.4720) on Layer M4

Results
-------

.. list-table::
   :header-rows: 1

   * - SRAM
     - kit's abstract: pins with no access point
     - copy: pins with no access point
     - copy: violations, first pass to last
     - copy: violations at the pins
   * - ``fakeram_256x128`` R90
     - 267 of 267
     - 0
     - 159, 7, 7, 2, 2, 0
     - 0
   * - ``fakeram_256x128`` MYR90
     - 267 of 267
     - 0
     - 44, 2, 0
     - 0
   * - ``fakeram7_256x256`` R90
     - 523 of 523
     - 0
     - 200, 47, 57, 16, 15, then 1 for eleven passes
     - 1 (M4 Recheck)
   * - ``fakeram7_256x256`` MYR90
     - 523 of 523
     - 0
     - 246, 10, 0
     - 0

No shorts or spacing marks remained with the copies. The kit's abstracts reach no routing at
all, so their shorts and spacing are not counted.

Cause
-----

Two further copies of ``fakeram_256x128`` at R90 each move one of the two features:

.. list-table::
   :header-rows: 1

   * - abstract
     - pins with no access point
   * - as shipped
     - 267, every pin
   * - straps at 0.144 um, blockage as shipped
     - 267, every pin
   * - blockage at 0.1 um, straps as shipped
     - 67, every fourth pin (``rd_out[0]``, ``rd_out[4]``, ... ``wd_in[0]``, ``wd_in[4]``, ...)
   * - both (the flow's copy)
     - 0

The shipped M4 blockage starts at the pin edge and covers the 24 nm pins, so the via from M5,
which is the only way into a rotated pin, lands on blockage at every pin. With the blockage
pulled back, the pins whose row meets the end of a supply strap still fail: the pins repeat
every 0.288 um and the straps every 0.384 um, so one pin in four lies beside a strap's end. The
earlier account in Top clock tree trials (Cause of the missing access points) put the failures
at one pin in four, beside the straps' ends; with the pins on their tracks, the blockage alone
already blocks every pin.

Decision
--------

The copies stay, and ``flow/psf_top.mk`` (``ADDITIONAL_LEFS``) and ``signoff/psf_top.toml``
(the two ``[[macro]]`` entries) keep naming ``build/lef/fakeram_256x128.lef`` and
``build/lef/fakeram7_256x256.lef``. The copies still rest on the memories keeping the 0.1 um
band along the pin edge free of M4, which the kit's abstracts do not state.

Not checked
-----------

The trial has no tiles, so the M5 blockage and pin lanes of the tiles beside the spine are not
present, and the clock net runs from a port on the die edge, not from a tree. The remaining M4
Recheck mark was not traced further. Wall times at 2 threads, on a machine shared with other
runs: 3.5 to 5 minutes for the narrow SRAM's kit trials and 13 to 23 minutes for the wide
one's, where each failing pin costs a round of pin access; 3 to 6 minutes for the narrow
copies, 5 minutes for the wide copy at MYR90 and 15 minutes for the wide copy at R90, whose
last eleven passes chased the one mark.
