#!/usr/bin/env bash
# Four-state reset check in Icarus
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/xcheck
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
netlist=${XCHECK_NETLIST:-$out/qufu_fxrx_elaborated.v}

# Elaborate the RTL into plain Verilog that Icarus reads
if [ -z "${XCHECK_NETLIST:-}" ]; then
  echo "[xcheck] elaborating the RTL with yosys"
  libs=$FLOW_HOME/platforms/asap7/lib/NLDM
  for group in AO INVBUF; do
    zcat "$libs/asap7sc7p5t_${group}_RVT_TT_nldm_2"*.lib.gz > "$out/${group}.lib"
  done
  yosys -q -l "$out/yosys.log" -p "
    read_liberty -lib $out/AO.lib $out/INVBUF.lib $libs/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
    read_verilog -lib -sv tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv
    read_slang -f rtl/files.f --top qufu_fxrx
    hierarchy -top qufu_fxrx
    chformal -remove
    proc
    flatten
    opt_clean
    write_verilog -noattr $netlist"
fi

# Simulate from reset with every data input unknown
echo "[xcheck] simulating $netlist"
iverilog -g2012 -o "$out/xcheck.vvp" -s qufu_fxrx_xcheck_tb \
  tests/xcheck/qufu_fxrx_xcheck_tb.v "$netlist" tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv \
  $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  2> "$out/iverilog.log" || { cat "$out/iverilog.log"; echo "XCHECK FAIL: compile"; exit 1; }
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log" || exit 1

# Confirm that the check fails when the resets are never asserted
echo "[xcheck] negative run without resets, which must fail"
vvp -n "$out/xcheck.vvp" +no_reset > "$out/xcheck_no_reset.log"
if grep -q "^XCHECK PASS" "$out/xcheck_no_reset.log"; then
  echo "XCHECK FAIL: the run without resets passed, so the check sees nothing"
  exit 1
fi
grep "^XCHECK FAIL" "$out/xcheck_no_reset.log"
echo "[xcheck] done"
