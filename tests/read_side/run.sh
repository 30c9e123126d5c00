#!/usr/bin/env bash
# Directed tests of the read side
set -uo pipefail
cd "$(dirname "$0")/../.."

flow_home=${FLOW_HOME:-}
if [ -z "$flow_home" ] || [ ! -d "$flow_home/platforms/asap7" ]; then
  echo "READ SIDE FAIL: FLOW_HOME does not name the flow with the ASAP7 platform"
  exit 1
fi

# Take the RTL from READ_SIDE_RTL, rtl/ by default
rtl=${READ_SIDE_RTL:-rtl}
rtl=${rtl%/}
if [ ! -f "$rtl/qufu_fxrx.sv" ]; then
  echo "READ SIDE FAIL: $rtl holds no qufu_fxrx.sv"
  exit 1
fi
if [ "$rtl" = rtl ]; then
  name=rtl
else
  path=$(cd "$rtl" && pwd)
  name=$(basename "$(dirname "$path")")_$(basename "$path")
fi
out=${READ_SIDE_OUT:-build/read_side/$name}
cells_dir=build/read_side/cells
jobs=${READ_SIDE_JOBS:-4}
run_options=${READ_SIDE_RUN_OPTIONS:-}
mkdir -p "$out" "$cells_dir"
status=0
summary=()

# Test, build, seed and bench options of each run
# The burst client runs at every phase of the lanes against the calendar walker.
runs=("read_pace_big_client 16 1")
for phase in $(seq 0 15); do
  runs+=("read_pace_burst_client 16 1 +phase=$phase")
done

# Run the burst client at 20 and at 35 slots in a row too, each at its least pace limit
for big in "+slots=20 +limit=27" "+slots=35 +limit=37"; do
  for phase in $(seq 0 15); do
    runs+=("read_pace_burst_client 16 1 $big +phase=$phase")
  done
done
runs+=(
  "credit_load_traffic 16 1"
  "read_pace_big_client 24 1"
)
for phase in $(seq 0 15); do
  runs+=("read_pace_burst_client 24 1 +phase=$phase")
done
runs+=(
  "read_pace_large_limit 24 ${READ_SIDE_LARGE_SEED:-7}"
  "credit_load_traffic 24 1"
)

# Run the 30-slot burst client on other clients too, at the 22 pairs of client and phase that the
# sweep found hardest, or on every client at every phase with READ_SIDE_SWEEP=1, at 16 clients and
# at 24
pairs=(
  "0 2" "0 4" "0 11" "1 4" "1 10" "1 14" "4 10" "4 11" "5 4" "6 6" "7 5" "7 9" "7 10"
  "8 14" "9 10" "10 6" "10 7" "10 8" "11 6" "12 10" "13 7" "15 10"
)
if [ "${READ_SIDE_SWEEP:-0}" = 1 ]; then
  for clients in 16 24; do
    for client in $(seq 0 $((clients - 1))); do
      [ "$client" = 2 ] && continue
      for phase in $(seq 0 15); do
        runs+=("read_pace_burst_client $clients 1 +client=$client +phase=$phase")
      done
    done
  done
else
  for pair in "${pairs[@]}"; do
    set -- $pair
    runs+=("read_pace_burst_client 16 1 +client=$1 +phase=$2")
  done
fi

# Run the burst client from other first slots at 46 to 77 slots in a row, and on 60 slots spread
# over the round, each at its least pace limit, at the phase that shows a lag most plainly
runs+=(
  "read_pace_burst_client 24 1 +client=23 +first=18 +slots=46 +limit=34 +phase=13"
  "read_pace_burst_client 16 1 +first=58 +slots=51 +limit=36 +phase=0"
  "read_pace_burst_client 24 1 +first=58 +slots=51 +limit=36 +phase=11"
  "read_pace_burst_client 16 1 +first=34 +slots=66 +limit=43 +phase=0"
  "read_pace_burst_client 24 1 +first=34 +slots=66 +limit=43 +phase=0"
  "read_pace_burst_client 16 1 +first=14 +slots=70 +limit=44 +phase=3"
  "read_pace_burst_client 24 1 +first=14 +slots=70 +limit=44 +phase=3"
  "read_pace_burst_client 16 1 +first=11 +slots=77 +limit=47 +phase=0"
  "read_pace_burst_client 24 1 +first=11 +slots=77 +limit=47 +phase=0"
  "read_pace_burst_client 24 1 +slots=60 +limit=40 +phase=0"
  "read_pace_burst_client 24 1 +client=21 +spread=1 +slots=60 +limit=40 +phase=0"
)

# Run 60 slots in a row at the highest pace limit too
runs+=("read_pace_burst_client 16 1 +slots=60 +limit=63 +phase=14")

# Run 24 clients with thresholds a word apart on packets from a fast far end, at two seeds
runs+=(
  "read_pace_tight 24 10"
  "read_pace_tight 24 11"
)

# Run client 9 on 19 slots in a row, and client 2 on 46 to 60, at their least pace limits
runs+=(
  "read_pace_burst_client 16 1 +client=9 +slots=19 +limit=26 +phase=7"
  "read_pace_burst_client 16 1 +slots=46 +limit=34 +phase=2"
  "read_pace_burst_client 16 1 +slots=52 +limit=37 +phase=0"
  "read_pace_burst_client 16 1 +slots=58 +limit=39 +phase=0"
  "read_pace_burst_client 16 1 +slots=60 +limit=40 +phase=0"
)

# Stop the burst client's input while it holds the lead, so it must send local-fault pairs at its pace
runs+=("read_lead_fault 16 1")

# Keep the runs of the tests named in READ_SIDE_TESTS
if [ -n "${READ_SIDE_TESTS:-}" ]; then
  selected=()
  for run in "${runs[@]}"; do
    for test in $READ_SIDE_TESTS; do
      if [ "$test" = "${run%% *}" ]; then
        selected+=("$run")
        break
      fi
    done
  done
  runs=("${selected[@]}")
fi
if [ ${#runs[@]} -eq 0 ]; then
  echo "READ SIDE FAIL: no test named by READ_SIDE_TESTS"
  exit 1
fi
builds=$(for run in "${runs[@]}"; do set -- $run; echo "$2"; done | sort -u)

# Write cell models from the slow-corner Liberty once
cells=$cells_dir/cells.v
if [ ! -s "$cells" ]; then
  echo "[read_side] writing cell models from Liberty"
  script=""
  for lib in "$flow_home"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*; do
    lib_name=$(basename "$lib" .gz)
    case "$lib" in
      *.gz) zcat "$lib" > "$cells_dir/$lib_name" ;;
      *) cp "$lib" "$cells_dir/$lib_name" ;;
    esac
    script="$script read_liberty -ignore_miss_func $cells_dir/$lib_name;"
  done
  yosys -q -l "$cells_dir/yosys.log" -p "$script write_verilog -noattr $cells.part" || {
    echo "READ SIDE FAIL: cell models"; exit 1; }
  mv "$cells.part" "$cells"
fi

# Take the SRAM models with a plain write, as the sign-off bench does,
# because the fakeram7 model ORs each written word into the old one
for macro in fakeram7_256x32 fakeram_256x128; do
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= (wd_in);/' \
    "$flow_home/platforms/asap7/verilog/$macro.v" > "$cells_dir/$macro.v"
done
if grep -q "| (mem" "$cells_dir"/fakeram*.v; then
  echo "READ SIDE FAIL: SRAM models"
  exit 1
fi

# Build the testbench once for each client count, with the sign-off bench's options
design=($(jq -r '.files[]' design.json | sed "s#^rtl/#$rtl/#"))
bench_files=($(jq -r '.bench.files[]' design.json))
build_jobs=$(( jobs / $(echo "$builds" | wc -w) ))
[ "$build_jobs" -ge 1 ] || build_jobs=1
declare -A build_ok
for clients in $builds; do
  (
    obj=$out/clients_$clients
    rm -rf "$obj"
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DFXRX_TB_CLIENTS="$clients" \
      --Mdir "$obj" --cc --main --exe --prefix Vbench --top-module qufu_fxrx_tb -o bench \
      --x-initial unique --x-assign unique --output-groups 2 --output-split-cfuncs 1000 -Itb -I"$rtl" -I. \
      "$cells_dir/fakeram7_256x32.v" "$cells_dir/fakeram_256x128.v" "$cells" tests/scan/icg_cells.v \
      "${design[@]}" "${bench_files[@]}" > "$out/build_$clients.log" 2>&1 &&
      make -s -C "$obj" -f Vbench.mk -j "$build_jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$out/compile_$clients.log" 2>&1
  ) &
  echo "[read_side] building the testbench at $clients clients on $rtl in $out"
done
start=$(date +%s)
wait
for clients in $builds; do
  if [ -x "$out/clients_$clients/bench" ]; then
    build_ok[$clients]=1
  else
    status=1
    grep -m 5 "%Error" "$out/build_$clients.log"
    tail -n 5 "$out/compile_$clients.log" 2>/dev/null
    summary+=("FAIL  build at $clients clients")
  fi
done
echo "[read_side] built in $(( $(date +%s) - start )) s"

# Name each run and its log after the test, the build, a seed other than 1 and the bench options
# (+phase=3 gives phase 3)
run_label() {
  local label="$1 at $2 clients" option
  [ "$3" = 1 ] || label="$label, seed $3"
  shift 3
  for option in "$@"; do
    option=${option#+}
    label="$label, ${option/=/ }"
  done
  echo "$label"
}
run_log() {
  local log="$out/${1}_$2" option
  [ "$3" = 1 ] || log="${log}_seed$3"
  shift 3
  for option in "$@"; do
    option=${option#+}
    log="${log}_${option//=/}"
  done
  echo "$log.log"
}

# Run each test at its client count, up to the job limit at a time
run_test() {
  local test=$1 clients=$2 seed=$3 log=$4
  shift 4
  local start=$(date +%s)
  "$out/clients_$clients/bench" +verilator+seed+1 +test="$test" +seed="$seed" +period_ns=0.8 "$@" $run_options > "$log" 2>&1
  echo $(( $(date +%s) - start )) > "$log.seconds"
}
for run in "${runs[@]}"; do
  set -- $run
  [ -n "${build_ok[$2]:-}" ] || continue
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  log=$(run_log "$@")
  echo "[read_side] running $(run_label "$@")"
  rm -f "$log" "$log.seconds"
  run_test "$1" "$2" "$3" "$log" "${@:4}" &
done
wait

# Judge each log
for run in "${runs[@]}"; do
  set -- $run
  log=$(run_log "$@")
  label=$(run_label "$@")
  if [ -z "${build_ok[$2]:-}" ]; then
    summary+=("FAIL  $label, not built")
    continue
  fi
  seconds=$(cat "$log.seconds" 2>/dev/null || echo "?")
  if grep -q "^BENCH PASS" "$log"; then
    summary+=("PASS  $label  ${seconds} s")
  else
    status=1
    summary+=("FAIL  $label  ${seconds} s")
    mapfile -t reasons < <({ grep -E "^\[$1\] ERROR" "$log"; grep -E "%Error|^\[(score|ring|lanes)\] ERROR|^BENCH FAIL" "$log"; } |
      head -6)
    for reason in "${reasons[@]}"; do
      summary+=("      $reason")
    done
  fi
  grep -E "window of|load of|peak fill" "$log" | sed "s/^/    ${label#* at } /"
done

echo "[read_side] results"
printf '  %s\n' "${summary[@]}"
exit $status
