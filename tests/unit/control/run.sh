#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/unit_control"
seed="${1:-1}"
mkdir -p "$out"

verilator --binary --timing --assert --timescale 1ps/1ps \
  -Wno-COMBDLY -Wno-TIMESCALEMOD -Wno-INITIALDLY --build-jobs 4 --threads 1 \
  --top-module tb_psf_control -Mdir "$out/obj" \
  "$root/rtl/psf_clock_gate.sv" \
  "$root/rtl/psf_reset_sync.sv" \
  "$root/rtl/psf_clock_divider.sv" \
  "$root/rtl/psf_clock_reset.sv" \
  "$root/rtl/psf_axi_slave.sv" \
  "$root/rtl/psf_ctrl_regs.sv" \
  "$root/rtl/psf_status.sv" \
  "$root/rtl/psf_kernel_window.sv" \
  "$root/rtl/psf_control.sv" \
  "$root/tests/unit/control/tb_psf_control.sv" \
  --output-split 0 --output-split-cfuncs 0 $VERILATOR_OPTIONS > "$out/build.log"

"$out/obj/Vtb_psf_control" +verilator+seed+"$seed" | tee "$out/run_$seed.log"
grep -q '^PASS' "$out/run_$seed.log"

# Four-state run of the same testbench
iverilog -g2012 -s tb_psf_control -o "$out/tb_psf_control.vvp" \
  "$root/rtl/psf_clock_gate.sv" \
  "$root/rtl/psf_reset_sync.sv" \
  "$root/rtl/psf_clock_divider.sv" \
  "$root/rtl/psf_clock_reset.sv" \
  "$root/rtl/psf_axi_slave.sv" \
  "$root/rtl/psf_ctrl_regs.sv" \
  "$root/rtl/psf_status.sv" \
  "$root/rtl/psf_kernel_window.sv" \
  "$root/rtl/psf_control.sv" \
  "$root/tests/unit/control/tb_psf_control.sv"
vvp -n "$out/tb_psf_control.vvp" | tee "$out/run_icarus.log"
grep -q '^PASS' "$out/run_icarus.log"
