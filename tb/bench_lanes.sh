#!/bin/sh
# Testbench at another LANES

set -e
[ $# -ge 2 ] || { echo "usage: bench_lanes.sh LANES WORK_FOLDER [PATCH]"; exit 2; }
lanes=$1
work=$2
patch_file=${3:+$(realpath "$3")}
root=$(realpath "$(dirname "$0")/..")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
limit=${BENCH_LANE_CYCLES_LIMIT:-32}
mkdir -p "$work"
work=$(realpath "$work")

# Set LANES in a copy of the package
sed "s/^\(  localparam int LANES = \)[0-9]*;/\1$lanes;/" "$root/rtl/drw_pkg.sv" > "$work/drw_pkg.sv"
grep -q "^  localparam int LANES = $lanes;" "$work/drw_pkg.sv" \
  || { echo "bench_lanes: FAIL, LANES could not be set in a copy of rtl/drw_pkg.sv"; exit 1; }
echo "bench_lanes: rtl/drw_pkg.sv copied with LANES = $lanes"

# Take the RTL and the bench in the order of design.json
files=$(python3 -c "import json, sys; d = json.load(open(sys.argv[1]))
print(' '.join(d['files'] + d['bench']['files']))" "$root/design.json")
sources=""
for file in $files; do
  if [ "$file" = "rtl/drw_pkg.sv" ]; then
    sources="$sources $work/drw_pkg.sv"
  else
    sources="$sources $root/$file"
  fi
done

# Patch a copy of one RTL file for a bad-input run
if [ -n "$patch_file" ]; then
  target=$(sed -n 's/^+++ \([^[:space:]]*\).*/\1/p' "$patch_file")
  mkdir -p "$work/$(dirname "$target")"
  cp "$root/$target" "$work/$target"
  patch -s "$work/$target" "$patch_file"
  sources=$(echo "$sources" | sed "s|$root/$target|$work/$target|")
  echo "bench_lanes: $target patched with $(basename "$patch_file")"
fi

# Build with the kit's cell and SRAM models
echo "bench_lanes: building the bench with Verilator"
verilator --binary --timing -O1 -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -DFUNCTIONAL \
  --top-module drw_tb --Mdir "$work/obj" \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  $sources > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "bench_lanes: FAIL, Verilator could not build the bench"; exit 1; }

# Run every entry of bench.plusargs from the project root, at the core clock's period
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" \
  "$root/design.json")
python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$root/design.json" \
  > "$work/plusargs.txt"
failures=0
figure_failures=0
runs=0
: > "$work/figures.txt"
cd "$root"
while read -r plusargs; do
  runs=$((runs + 1))
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$work/run.$name.log"
  timeout 120 "$work/obj/Vdrw_tb" $plusargs +period_ns="$period" > "$log" 2>&1 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  errors=$(grep -c '^ERROR' "$log" || true)
  echo "bench_lanes: $name: ${verdict:-no verdict}, $errors errors"
  if [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    failures=$((failures + 1))
    grep -m 3 '^ERROR' "$log" || true
  fi
  sed -n 's/^FIGURE \([a-z_]*\) \([0-9.]*\)$/\1 \2/p' "$log" >> "$work/figures.txt"
done < "$work/plusargs.txt"

# Throughput from the workload: block_cycles times lanes
figure_lanes=$(sed -n 's/^lanes //p' "$work/figures.txt" | head -1)
block_cycles=$(sed -n 's/^block_cycles //p' "$work/figures.txt" | head -1)
if [ -z "$figure_lanes" ] || [ -z "$block_cycles" ]; then
  echo "bench_lanes: FAIL, no run printed FIGURE lanes and FIGURE block_cycles"
  figure_failures=1
else
  product=$(python3 -c "print(f'{$block_cycles * $figure_lanes:.2f}')")
  echo "bench_lanes: lanes $figure_lanes, block_cycles $block_cycles, lane cycles per block $product (limit $limit)"
  if [ "$figure_lanes" != "$lanes" ]; then
    echo "bench_lanes: FAIL, the bench ran with LANES = $figure_lanes"
    figure_failures=1
  fi
  if ! python3 -c "import sys; sys.exit(0 if $product <= $limit else 1)"; then
    echo "bench_lanes: FAIL, lane cycles per block $product above $limit"
    figure_failures=1
  fi
fi

if [ $failures -ne 0 ] || [ $figure_failures -ne 0 ]; then
  figure_verdict="passed"
  [ $figure_failures -eq 0 ] || figure_verdict="failed"
  echo "bench_lanes: FAIL at LANES = $lanes, $failures of $runs runs failed and the figure $figure_verdict"
  exit 1
fi
echo "bench_lanes: pass at LANES = $lanes, $runs runs"
