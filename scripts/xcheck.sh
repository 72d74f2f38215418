#!/bin/sh
# Four-state reset check of the RTL in Icarus

set -e
[ $# -ge 2 ] || { echo "usage: xcheck.sh CASE_FOLDER WORK_FOLDER [PATCH]"; exit 2; }
root=$(realpath "$(dirname "$0")/..")
case_folder=$(realpath "$1")
work=$2
patch_file=${3:+$(realpath "$3")}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"
cd "$work"

# Take the RTL in the order of design.json, or of XCHECK_DESIGN for the revision's patched copy
design=${XCHECK_DESIGN:-$root/design.json}
echo "xcheck: RTL of $design"
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")
sources=""
for file in $files; do
  sources="$sources $root/$file"
done

# Patch a copy of one RTL file for a bad-input run
if [ -n "$patch_file" ]; then
  target=$(sed -n 's/^+++ \([^[:space:]]*\).*/\1/p' "$patch_file")
  mkdir -p "$(dirname "$target")"
  cp "$root/$target" "$target"
  patch -s "$target" "$patch_file"
  sources=$(echo "$sources" | sed "s|$root/$target|$(pwd)/$target|")
  echo "xcheck: $target patched with $(basename "$patch_file")"
fi

# Build with the kit's clock gate and the SRAM's functional model
echo "xcheck: compiling the RTL with Icarus"
iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o xcheck.vvp "$root/scripts/xcheck_tb.sv" $sources \
  -l "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" -l "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  -l "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  -l "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > compile.log 2>&1 \
  || { grep -v sorry compile.log | head -20; echo "xcheck: FAIL, Icarus could not compile the RTL"; exit 1; }

# Run one picture from all-unknown state
vvp -n xcheck.vvp +case="$case_folder" | tee simulation.log
grep -q '^xcheck: pass$' simulation.log
