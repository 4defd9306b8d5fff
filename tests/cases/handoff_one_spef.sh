#!/bin/bash
# a copy of the hand-off views in which every corner's parasitics are the slow corner's
set -euo pipefail

source_dir=$1
out_dir=$2
rm -rf "$out_dir"
mkdir -p "$out_dir"
for file in "$source_dir"/srch.lef "$source_dir"/srch_*.lib; do
  ln -s "$(realpath "$file")" "$out_dir/"
done
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
  ln -s "$(realpath "$source_dir/srch_slow_1p08V_125C.spef")" "$out_dir/srch_$corner.spef"
done
