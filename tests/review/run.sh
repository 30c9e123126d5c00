#!/usr/bin/env bash
# Directed tests of the review findings
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=${REVIEW_NETLIST:-}
flow_home=${FLOW_HOME:-}
if [ -z "$flow_home" ] || [ ! -d "$flow_home/platforms/asap7" ]; then
  echo "REVIEW FAIL: FLOW_HOME does not name the flow with the ASAP7 platform"
  exit 1
fi

# Take the RTL from REVIEW_RTL and write under REVIEW_OUT, rtl/ and build/review by default
rtl=${REVIEW_RTL:-rtl}
rtl=${rtl%/}
if [ ! -f "$rtl/qufu_fxrx.sv" ]; then
  echo "REVIEW FAIL: $rtl holds no qufu_fxrx.sv"
  exit 1
fi
base=${REVIEW_OUT:-build/review}
cells_dir=$base/cells
if [ -n "$netlist" ]; then
  out=$base/netlist
  tests=${REVIEW_TESTS:-review_reset_gates}
  run_options=${REVIEW_RUN_OPTIONS:-+verilator+rand+reset+2}
else
  out=$base/rtl
  tests=${REVIEW_TESTS:-review_queue_insert review_rescue review_fast_far_end review_reset_gates review_behind_local_fault review_credit_return_after_load review_credit_return_lead}
  run_options=${REVIEW_RUN_OPTIONS:-}
fi
mkdir -p "$out" "$cells_dir"
status=0

# Write cell models from the slow-corner Liberty once
cells=$cells_dir/cells.v
if [ ! -s "$cells" ]; then
  echo "[review] writing cell models from Liberty"
  script=""
  for lib in "$flow_home"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*; do
    name=$(basename "$lib" .gz)
    case "$lib" in
      *.gz) zcat "$lib" > "$cells_dir/$name" ;;
      *) cp "$lib" "$cells_dir/$name" ;;
    esac
    script="$script read_liberty -ignore_miss_func $cells_dir/$name;"
  done
  yosys -q -l "$cells_dir/yosys.log" -p "$script write_verilog -noattr $cells.part" || {
    echo "REVIEW FAIL: cell models"; exit 1; }
  mv "$cells.part" "$cells"
fi

# Take the platform's SRAM models with a plain write, as the sign-off bench does,
# because the fakeram7 model ORs each written word into the old one
for macro in fakeram7_256x32 fakeram_256x128; do
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= (wd_in);/' \
    "$flow_home/platforms/asap7/verilog/$macro.v" > "$cells_dir/$macro.v"
done
if grep -q "| (mem" "$cells_dir"/fakeram*.v; then
  echo "REVIEW FAIL: SRAM models"
  exit 1
fi

# Build the testbench with the options of the sign-off bench
if [ -n "$netlist" ]; then
  if [ ! -s "$netlist" ]; then
    echo "REVIEW FAIL: $netlist is missing"
    exit 1
  fi
  design=("$netlist")
else
  design=($(jq -r '.files[]' design.json | sed "s#^rtl/#$rtl/#"))
fi
bench_files=($(jq -r '.bench.files[]' design.json))
echo "[review] building the testbench on ${netlist:-the RTL in $rtl} in $out"
start=$(date +%s)
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe --prefix Vbench \
  --top-module qufu_fxrx_tb -o bench --x-initial unique --x-assign unique --output-groups 2 \
  --output-split-cfuncs 1000 -Itb -I"$rtl" -I. \
  "$cells_dir/fakeram7_256x32.v" "$cells_dir/fakeram_256x128.v" \
  "$cells" tests/scan/icg_cells.v "${design[@]}" "${bench_files[@]}" > "$out/build.log" 2>&1 &&
  make -s -C "$out/obj" -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$out/compile.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/obj/bench" ]; then
  tail -n 20 "$out/build.log" "$out/compile.log"
  echo "REVIEW FAIL: testbench build"
  exit 1
fi
echo "[review] built in $(( $(date +%s) - start )) s"

# Run each test and keep its log
summary=()
for test in $tests; do
  echo "[review] running $test"
  start=$(date +%s)
  "$out/obj/bench" +verilator+seed+1 +test="$test" +period_ns=0.8 $run_options > "$out/$test.log" 2>&1
  seconds=$(( $(date +%s) - start ))
  if grep -q "^BENCH PASS" "$out/$test.log"; then
    summary+=("PASS  $test  ${seconds} s")
  else
    status=1
    summary+=("FAIL  $test  ${seconds} s")
    grep -m 8 -E "ERROR|%Error|BENCH FAIL" "$out/$test.log" | sed 's/^/    /'
  fi
done

# Check the scan_en constraints, and see the check fail on two changed copies
if [ -z "$netlist" ]; then
  echo "[review] checking scan_en in the shift constraints"
  if tclsh tests/review/scan_en_check.tcl constraints/qufu_fxrx_shift.sdc > "$out/scan_en.log" 2>&1; then
    summary+=("PASS  scan_en_shift")
  else
    status=1
    summary+=("FAIL  scan_en_shift")
  fi
  cat "$out/scan_en.log"
  for change in "-drop set_input_delay" "-add set_case_analysis 0 [get_ports scan_en]"; do
    option=${change%% *}
    value=${change#* }
    if tclsh tests/review/scan_en_check.tcl constraints/qufu_fxrx_shift.sdc "$option" "$value" \
        > "$out/scan_en_negative.log" 2>&1; then
      status=1
      summary+=("FAIL  scan_en_shift passed a copy changed by $change")
    else
      grep "REVIEW FAIL" "$out/scan_en_negative.log" | sed "s/^/    $option: /"
    fi
  done
fi

echo "[review] results"
printf '  %s\n' "${summary[@]}"
exit $status
