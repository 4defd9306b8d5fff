#!/bin/bash
# a copy of the hand-off views in which clk_core's gate area stands ahead of the model statement that clears it,
# scan_mode lacks its antenna diode's diffusion area, VDD has a gate area, one shift view and the fast corner's
# parasitics are missing, and the typical corner's parasitics stop halfway
set -euo pipefail

source_dir=$1
out_dir=$2
rm -rf "$out_dir"
mkdir -p "$out_dir"
for file in "$source_dir"/srch.lef "$source_dir"/srch_*.lib "$source_dir"/srch_*.spef; do
  ln -s "$(realpath "$file")" "$out_dir/"
done

rm "$out_dir/srch.lef"
perl -0pe '
  s/(PIN clk_core\n.*?USE SIGNAL ;\n)((?:(?!END clk_core).)*?ANTENNAMODEL[^\n]*\n)(    ANTENNAGATEAREA [^\n]*\n)/$1$3$2/s
    or die "handoff_damaged: no gate area after the model statement of clk_core\n";
  s/(PIN scan_mode\n(?:(?!END scan_mode).)*?ANTENNADIFFAREA )2\.0154/${1}0.7086/s
    or die "handoff_damaged: no diode on scan_mode\n";
  s/(PIN VDD\n.*?USE POWER ;\n)/$1    ANTENNAGATEAREA 0.2132 ;\n/s
    or die "handoff_damaged: no PIN VDD\n";
' "$source_dir/srch.lef" > "$out_dir/srch.lef"

rm "$out_dir/srch_shift_fast_1p32V_m40C.lib" "$out_dir/srch_fast_1p32V_m40C.spef" "$out_dir/srch_typ_1p20V_25C.spef"
typical=$source_dir/srch_typ_1p20V_25C.spef
head -n $(($(wc -l < "$typical") / 2)) "$typical" > "$out_dir/srch_typ_1p20V_25C.spef"
