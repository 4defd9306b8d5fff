#!/bin/bash
# a copy of the RTL whose output register leaves tlast_q out of its reset, so m_dsp_tlast is unknown until the
# first record is loaded
set -euo pipefail

out_dir=$1
rm -rf "$out_dir"
mkdir -p "$out_dir"
cp rtl/*.sv "$out_dir"/
perl -0pi -e 's/(tdata_q <= \x270;\n)\s*tlast_q <= 1\x27b0;\n/$1/ or die "reset_without_tlast: no reset of tlast_q in srch_dsp_tx.sv\n"' \
  "$out_dir/srch_dsp_tx.sv"
! diff -q rtl/srch_dsp_tx.sv "$out_dir/srch_dsp_tx.sv" > /dev/null
