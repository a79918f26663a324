Top: registers behind clock gates with a tied enable
====================================================

Eighteen of the top's 74 clock gates have their enable tied high: the divider's gate, the
eight columns' free-running gates (the advance registers) and the control gates of the
region input, kernel loader, line buffer, output, status, kernel window and AXI slave.
OpenSTA passes no clock edge through such a gate, so the flow left their registers
untimed. The first sign was the tile budget script, which found no path at all into any
tile's ``adv`` pin::

    report_checks -to [get_pins u_tile_3/adv]
    No paths found.

With those registers timed, the placed top of run top-5 showed what placement and repair
had not seen::

    Startpoint: u_kernel_loader.hold_load$_SDFF_PN0_ (clocked by tied_gate_14)
    Endpoint: u_tile_5 (rising edge-triggered flip-flop clocked by core_clk)
     109.0  344.7 v place11463/Y (BUFx3_ASAP7_75t_L)
    ...
     135.7 1452.4 ^ u_tile_5/kl_index[0] (psf_tile)
    -645.9   slack (VIOLATED)
    worst slack max -645.87
    tns max -202475.45

Fix
---

``flow/tied_gate_clocks.tcl`` finds every clock gate whose enable is driven by a tie-high
cell and puts a combinational generated clock on its output, with the clock at its input
as the master. The top's flow constraints and ``flow/report_place.tcl`` source it. Sign-off
times these gates by itself and reads only the mode files, so they do not carry it. The
gate's own delay is missing from those clocks, which matters only after the clock tree.

.. list-table:: Placed top, functional mode
   :header-rows: 1

   * - run
     - tied gates timed
     - setup WNS (ps)
     - setup TNS (ps)
     - violating endpoints
   * - top-5, as reported then
     - no
     - -42.7
     - -74.9
     - 2
   * - top-5, same database
     - yes
     - -645.9
     - -202,475
     - many
   * - top-6, placed and repaired with them
     - yes
     - -40.3
     - -40.3
     - 1

Placement moved the kernel loader and repair rebuilt its fan-out once the paths were
visible. The loader still drives the ``kl_*`` pins of all sixteen tiles, and the top's
share of that cycle is 799 ps (``flow/tile_budgets.tcl``), which set the tile's ``kl_*``
budget.
