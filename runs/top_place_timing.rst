Top placement timing
====================

The last placement of ``psf_top`` (run top-7) uses the tile's budgets derived from run
top-6 and a column pitch snapped once, which keeps every channel at 9.98 um. It passes the
floor-plan check (``flow/check_floorplan.tcl``)::

    top 602.82 x 181.82 um (aspect 3.32), utilization 82.9%, 8 SRAMs, 6191 scan flops in 16 chains
    FLOORPLAN CHECK PASSED

    PLACED psf_top setup_wns_ps -61.2 setup_tns_ps -76.9 hold_wns_ps -10.1 cells 26665
      scan_flops 6191 clock_gates 74 slvt_pct 0.1 cell_area_um2 4042.5 utilization_pct 82.9

Two endpoints fail, and both start at the last stage of the core reset synchronizer in
``u_clock_reset``, at the west end::

    Startpoint: u_clock_reset.u_core_reset_sync.stages[2]$_DFF_PN0_
    Endpoint: ill_valid (output port clocked by core_clk)
       53.0   53.0 v .../stages[2]$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_SL)
       25.3   78.4 ^ _25210_/Y (NAND2x1_ASAP7_75t_SL)
       25.9  104.7 ^ _25211_/Y (AND2x4_ASAP7_75t_SL)
       11.5  117.6 v _27823_/Y (INVx8_ASAP7_75t_SL)
      137.5  255.1   four BUFx12f across the die
       40.8  373.2 v place12023/Y (BUFx12f_ASAP7_75t_SL)
       19.6  433.2 ^ _34113_/Y (NOR2x2_ASAP7_75t_SL)
       49.0  482.2 ^ two output buffers
             502.4   data arrival time
      -30.0  911.2   clock uncertainty
     -470.0  441.2   output external delay
              -61.2   slack (VIOLATED)

    Endpoint: u_control.u_status.u_planes_out_gate (ENA)       -15.7   slack (VIOLATED)

Diagnosis
---------

``ill_valid`` is registered at the east end, but the ready gate of the core reset (the
synchronizer's output) gates it after the register. That gate comes from the west end, so
the path is 600 um of wire and ten stages long, of which the 470 ps output budget leaves
441 ps. The status gate's enable makes the same trip and back: the reset gate goes east to
the output's plane-end event, and the event returns west to the status counters. The same
path read -40.3 ps in run top-6 and -61.2 ps here, so its result depends on where the
placer puts the synchronizer, not on repair.

Neither path can be mended by the flow without moving logic between units. Two RTL changes
would take both off the list:

- a copy of the core reset synchronizer at the east end for the output's ready gate, or the
  gate applied before the ``ill_valid`` register;
- a register on the plane-end event before it leaves the output unit for the status
  counters.

On this placement every tile port stays within the tile's budget (``flow/tile_budgets.tcl``):
``kl_*`` takes 738 of its 800 ps, ``adv`` 237, ``sd_*`` 196, ``bc_*`` 194, ``rst`` 155 and
``scan_in`` 174 of 282 ps, ``rt_*`` 88 of 282 ps and ``scan_out`` 492 of 500 ps.

Hold at placement is -10.1 ps, on the write data into ``u_line_bank_1_wide`` at the fast
corner. Hold waits for the clock tree, which must also bring the SRAM clock pins to the
tile insertion window.

Not checked here: the inside of the tiles (the top reads their placed views), the clock
tree, routing and the spine's congestion, which the placer estimated at 1.20 in the top 1%
of the grid (run top-1).
