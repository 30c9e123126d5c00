#!/usr/bin/env bash
# Scan shift simulation of the final netlist in Icarus
set -euo pipefail
cd "$(dirname "$0")/../.."

results=${SCAN_RESULTS:-build/qufu_fxrx/results/asap7/qufu_fxrx/base}
netlist=${SCAN_NETLIST:-$results/6_final.v}
chains=${SCAN_CHAINS_FILE:-$results/scan_chains.txt}
broken_chain=${SCAN_BROKEN_CHAIN:-5}
out=build/scan_sim
libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$out"

for file in "$netlist" "$chains"; do
  if [ ! -s "$file" ]; then
    echo "SCAN FAIL: $file is missing"
    exit 1
  fi
done

# Build cell models from the slow-corner Liberty
echo "[scan] writing cell models from Liberty"
script=""
for lib in "$libs"/asap7sc7p5t_*_SS_nldm_*.lib*; do
  name=$(basename "$lib" .gz)
  case "$lib" in
    *.gz) zcat "$lib" > "$out/$name" ;;
    *) cp "$lib" "$out/$name" ;;
  esac
  script="$script read_liberty -ignore_miss_func $out/$name;"
done
yosys -q -l "$out/yosys.log" -p "$script write_verilog -noattr $out/cells.v"

# Give the physical-only cells (taps, fill, decap) empty models
{ grep -oE "^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*" "$netlist" || true; } | sort -u |
  awk '{ print "module " $1 " ();\nendmodule" }' > "$out/physical_cells.v"

# Compile and shift the netlist as it is
compile() {
  iverilog -g2012 -o "$2" -s scan_shift_tb tests/scan/scan_shift_tb.sv "$1" "$out/cells.v" \
    tests/scan/icg_cells.v "$out/physical_cells.v" tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv \
    2> "$2.log" || { tail -20 "$2.log"; echo "SCAN FAIL: compile of $1"; exit 1; }
}
echo "[scan] compiling $netlist"
compile "$netlist" "$out/scan.vvp"
echo "[scan] shifting"
vvp -n "$out/scan.vvp" +chains="$chains" | tee "$out/scan.log"
grep -q "^SCAN PASS" "$out/scan.log" || exit 1

# Confirm that a broken chain fails
echo "[scan] negative run with chain $broken_chain broken, which must fail"
python3 tests/scan/break_chain.py "$netlist" "$chains" "$broken_chain" "$out/broken.v"
compile "$out/broken.v" "$out/broken.vvp"
vvp -n "$out/broken.vvp" +chains="$chains" > "$out/broken.log"
if ! grep -q "^SCAN FAIL: 1 of" "$out/broken.log" || ! grep -q "chain $broken_chain: .* [1-9][0-9]* wrong" "$out/broken.log"; then
  echo "SCAN FAIL: the broken chain was not seen"
  exit 1
fi
grep "^SCAN FAIL" "$out/broken.log"
echo "[scan] done"
