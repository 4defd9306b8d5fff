#!/bin/bash
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: scan_shift.sh NETLIST FLOW_LOG OUT_DIR, with the simulator command in SIM_RUN"
  exit 2
fi
netlist=$1
flow_log=$2
out_dir=$3
: "${SIM_RUN:?SIM_RUN must name the simulator command}"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# expected lengths, as the stitch step recorded them
lengths=$(sed -n 's/^scan: chain \([0-9]*\) has \([0-9]*\) flops$/+length_\1=\2/p' "$flow_log")
count=$(wc -w <<< "$lengths")
if [ "$count" -ne 16 ]; then
  echo "scan_shift: $flow_log records $count chain lengths, 16 expected"
  exit 1
fi

mkdir -p "$out_dir"
log=$out_dir/scan_shift.log
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# shellcheck disable=SC2086
if ! $SIM_RUN scan_shift_tb scripts/scan_shift_tb.sv "$netlist" $models $lengths > "$log" 2>&1; then
  grep -E '^chain|scan_shift:' "$log" || tail -n 20 "$log"
  echo "scan_shift: FAIL, see $log"
  exit 1
fi
grep -E '^(chain|scan_shift)' "$log"
grep -q '^scan_shift: every chain shifts' "$log"
