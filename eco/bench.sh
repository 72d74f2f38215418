#!/bin/sh
# Release 1.4 testbench in Verilator

set -e
[ $# -ge 1 ] || { echo "usage: bench.sh WORK_FOLDER [PATCH]"; exit 2; }
root=$(realpath "$(dirname "$0")/..")
design=$root/eco/design.json
source=$root/build/eco/source
patch_file=${2:+$(realpath "$2")}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
[ -d "$source/rtl" ] || { echo "eco_bench: FAIL, there is no patched copy in $source (make eco-source)"; exit 1; }
rm -rf "$1"
mkdir -p "$1"
work=$(realpath "$1")

# Take the patched copy in the order of eco/design.json
files=$(python3 -c "import json, sys; d = json.load(open(sys.argv[1]))
print(' '.join(d['files'] + d['bench']['files']))" "$design")
sources=""
for file in $files; do
  sources="$sources $root/$file"
done

# Patch a second copy for a bad-input run
if [ -n "$patch_file" ]; then
  cp -r "$source/rtl" "$source/tb" "$work/"
  (cd "$work" && patch -p1 --fuzz=0 --no-backup-if-mismatch < "$patch_file") > "$work/patch.log" 2>&1 \
    || { cat "$work/patch.log"; echo "eco_bench: FAIL, $(basename "$patch_file") does not apply"; exit 1; }
  sources=$(echo "$sources" | sed "s|$source/|$work/|g")
  echo "eco_bench: patched copy changed with $(basename "$patch_file")"
fi

# Build with the kit's cell and SRAM models
echo "eco_bench: building the bench with Verilator"
verilator --binary --timing -O1 -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -DFUNCTIONAL \
  --top-module drw_tb --Mdir "$work/obj" \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  $sources > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "eco_bench: FAIL, Verilator could not build the bench"; exit 1; }

# Run every entry of bench.plusargs from the project root, at the core clock's period
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$design")
python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$design" \
  > "$work/plusargs.txt"
failures=0
runs=0
cd "$root"
while read -r plusargs; do
  runs=$((runs + 1))
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$work/run.$name.log"
  timeout 120 "$work/obj/Vdrw_tb" $plusargs +period_ns="$period" > "$log" 2>&1 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  errors=$(grep -c '^ERROR' "$log" || true)
  echo "eco_bench: $name: ${verdict:-no verdict}, $errors errors"
  if [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    failures=$((failures + 1))
    grep -m 3 '^ERROR' "$log" || true
  fi
done < "$work/plusargs.txt"

if [ $failures -ne 0 ]; then
  echo "eco_bench: FAIL, $failures of $runs runs failed"
  exit 1
fi
echo "eco_bench: pass, $runs runs"
