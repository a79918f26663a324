Top flow constraints: test-mode paths at the functional clock
=============================================================

The flow constraints leave ``scan_en`` and ``test_mode`` free, so that one repair covers
the functional and the shift paths. On the top this made timing repair chase paths that
exist in neither mode. After global placement, repair reported::

    Startpoint: test_mode (input port clocked by core_clk)
    Endpoint: s_axi_bvalid (output port clocked by cfg_clk_pin)
     282.4 1223.5 v input external delay
    ...
    -651.0   slack (VIOLATED)

    Startpoint: cfg_rst_n (input port)
    Endpoint: s_axi_bvalid (output port clocked by cfg_clk_pin)
    -50.2   slack (VIOLATED)

and, once those were gone, 2,397 endpoints behind ``scan_en`` with the worst at
``u_tile_15/scan_en`` (-153.0 ps).

Diagnosis
---------

- ``test_mode`` selects the reset synchronizers' bypass and the cfg clock mux. It is held by
  case analysis in both modes and changes only with the clocks stopped, so no path starts
  at it.
- Through the bypass, a reset pin reaches the gated ready outputs and the reset logic. That
  happens only in test mode, where the clock is 10 ns, but the flow bounded it by the
  functional period and then took the AXI output budget of 847 ps off it.
- ``scan_en`` reaches every scan multiplexer and clock-gate test enable of the top and the
  16 tiles. It changes only in shift mode, at 100 MHz.

Fix
---

Only ``constraints/psf_top.flow.sdc`` changed; sign-off reads the mode files, which hold
both pins by case analysis. The flow now has a false path from ``test_mode``, bounds the
resets at 10 ns as shift mode does, and gives setup from ``scan_en`` ten core cycles with
hold at the launching edge. The tile's flow file got the same ``scan_en`` multicycle.
Shift paths between flops keep their single-cycle checks, so their hold repair after the
clock tree is unchanged.
