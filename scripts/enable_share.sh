#!/bin/bash
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: enable_share.sh LOG RTL.., with the simulator command in SIM_RUN"
  exit 2
fi
log=$1
shift
: "${SIM_RUN:?SIM_RUN must name the simulator command}"

# the counting model stands in for the clock gate wrapper
sources=()
for file in "$@"; do
  if [ "$(basename "$file")" != srch_clock_gate.sv ]; then
    sources+=("$file")
  fi
done
if [ ${#sources[@]} -eq $# ]; then
  echo "enable_share: FAIL, no clock gate wrapper among the RTL files"
  exit 1
fi

mkdir -p "$(dirname "$log")"
# shellcheck disable=SC2086
if ! $SIM_RUN enable_share_tb --timescale 1ns/1ps scripts/enable_share_tb.sv scripts/enable_share_gate.sv \
  "${sources[@]}" model/srch_model.sv tb/srch_tb.sv tb/srch_sram_macros.sv +test=workload > "$log" 2>&1; then
  tail -n 20 "$log"
  echo "enable_share: FAIL, see $log"
  exit 1
fi
if ! grep -q '^BENCH PASS' "$log" || ! grep -q '^cycles ' "$log"; then
  tail -n 20 "$log"
  echo "enable_share: FAIL, the workload did not pass or printed no counts, see $log"
  exit 1
fi
echo "enable_share: $(grep -c '^gate ' "$log") clock gates and $(grep -c '^sram ' "$log") SRAM lines in $log"
