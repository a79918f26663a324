#!/bin/bash
cd "$(dirname "$0")/.."
OUT=build/ci
mkdir -p $OUT
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > $OUT/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name ($((SECONDS - start)) s), log in $OUT/$name.log"
    tail -n 15 $OUT/$name.log
  fi
}

signoff_verdict() {
  signoff run "$@"
  local status=$?
  [ $status -eq 0 ] || return $status
}

# FUNCTION
# The sign-off function checks run beside the flow, four cores each.
signoff_verdict signoff/psf_top.toml --only lock,design,bench,mutants,coverage --out $OUT/signoff_top -j 4 \
  > $OUT/function_top.log 2>&1 &
top_job=$!
signoff_verdict signoff/psf_tile.toml --only lock,design,bench,mutants,coverage --out $OUT/signoff_tile -j 4 \
  > $OUT/function_tile.log 2>&1 &
tile_job=$!

step model python3 tests/test_model.py
step unit_tile make -C tests/unit/tile test BUILD=$PWD/$OUT/unit_tile
step unit_control bash tests/unit/control/run.sh 1
step unit_top make -C tests/unit/top test BUILD=$PWD/$OUT/unit_top
step four_state make four-state
step four_state_fault make four-state-fault

# TILE FLOW
step tile_place make ci-place NUM_CORES=4
step tile_floorplan env PSF_CHECK_LEVEL=tile PSF_CHECK_ODB=build/psf_tile/results/asap7/psf_tile/base/3_place.odb \
  openroad -exit -no_splash -threads 1 flow/check_floorplan.tcl

# The check must reject a tile with a pin on the wrong edge and a cut chain.
floorplan_fault() {
  PSF_FAULT_IN=build/psf_tile/results/asap7/psf_tile/base/3_place.odb PSF_FAULT_OUT=$OUT/tile_fault.odb \
    openroad -exit -no_splash -threads 1 tests/cases/tile_floorplan_fault.tcl || return 1
  if PSF_CHECK_LEVEL=tile PSF_CHECK_ODB=$OUT/tile_fault.odb \
      openroad -exit -no_splash -threads 1 flow/check_floorplan.tcl > $OUT/tile_fault_check.log 2>&1; then
    echo "the floor-plan check passed a damaged tile"
    return 1
  fi
  cat $OUT/tile_fault_check.log
  grep -q "tile pin bc_valid is on the east edge" $OUT/tile_fault_check.log &&
    grep -q "tile chain from scan_in reaches no scan input" $OUT/tile_fault_check.log
}
step tile_floorplan_fault floorplan_fault

# The routing marker check and the top's marker mend must stop on the report of top-36e's ECO
# routing, with one marker, and clock wires held for the ECO routing must come back unchanged.
step route_markers_fault env PSF_FAULT_ODB=build/psf_tile/results/asap7/psf_tile/base/3_place.odb \
  PSF_FAULT_REPORT=tests/cases/route_marker_drc.rpt PSF_FAULT_OUT=$OUT \
  openroad -exit -no_splash -threads 1 tests/cases/route_markers_fault.tcl
# The supply pad check must stop on the tile's grid and pass the spine's straps.
step supply_pads_fault env PSF_FAULT_ODB=build/psf_tile/results/asap7/psf_tile/base/3_place.odb \
  openroad -exit -no_splash -threads 1 tests/cases/supply_pads_fault.tcl
step tile_early signoff_verdict signoff/psf_tile.toml --early build/psf_tile/results/asap7/psf_tile/base/3_place.odb \
  --out $OUT/early_tile -j 4

# TOP
step top_synth make ci-top-synth NUM_CORES=4
step reset_crossing make checks-reset-crossing
step reset_crossing_fault make checks-reset-crossing-fault
step kept_registers make checks-kept-registers
step kept_registers_fault make checks-kept-registers-fault
step top_early signoff_verdict signoff/psf_top.toml --early build/psf_top/results/asap7/psf_top/base/1_2_yosys.v \
  --out $OUT/early_top -j 4

# The function checks wrote their own logs; each step here only waits for its verdict.
step verdict_top wait $top_job
grep -a -E "^(PASS|FAIL|SIGNOFF)|survivor" $OUT/function_top.log
step verdict_tile wait $tile_job
grep -a -E "^(PASS|FAIL|SIGNOFF)|survivor" $OUT/function_tile.log

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
