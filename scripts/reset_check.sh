#!/bin/bash
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: reset_check.sh LOG SOURCES.., with the simulator command in SIM_RUN"
  exit 2
fi
log=$1
shift
: "${SIM_RUN:?SIM_RUN must name the simulator command}"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

mkdir -p "$(dirname "$log")"
# shellcheck disable=SC2086
if ! $SIM_RUN reset_tb scripts/reset_tb.sv "$@" $models > "$log" 2>&1; then
  grep -E '^(in reset|after reset|at reset)|reset:' "$log" || tail -n 20 "$log"
  echo "reset_check: FAIL, see $log"
  exit 1
fi
grep '^reset: ' "$log"
grep -q '^reset: .* known at every check' "$log"
