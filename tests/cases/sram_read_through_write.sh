#!/bin/bash
# the bench on a copy of the RTL whose profile SRAM wrapper holds A_REN high, so that every profile write passes
# the written word through to the read data
set -euo pipefail

out_dir=$1
: "${SIM_RUN:?SIM_RUN must name the simulator command}"
rm -rf "$out_dir"
mkdir -p "$out_dir/rtl"
cp rtl/*.sv "$out_dir/rtl/"
perl -0pi -e 's/(\.A_REN\s*)\(~write\)/$1(1\x27b1)/ or die "sram_read_through_write: no A_REN in srch_sram_512x32.sv\n"' \
  "$out_dir/rtl/srch_sram_512x32.sv"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sources="$out_dir/rtl/srch_pkg.sv $(ls "$out_dir"/rtl/*.sv | grep -v '/srch_pkg\.sv$')"
# shellcheck disable=SC2086
$SIM_RUN srch_tb $sources model/srch_model.sv tb/srch_tb.sv tb/srch_sram_macros.sv $kit/sg13g2_stdcell.v \
  $kit/sg13g2_udp.v +test=resync > "$out_dir/bench.log" 2>&1
