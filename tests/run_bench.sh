#!/bin/sh
# Builds the top-level testbench on the RTL in Verilator and runs every run of it from the repository root.
# Usage: tests/run_bench.sh [test ...]    (no argument: all runs)
set -eu

cd "$(dirname "$0")/.."
build=${BENCH_BUILD:-build/bench}
jobs=2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

runs="
+test=workload
+test=porch
+test=lookup
+test=registers
+test=core_reset
+test=phy_reset
+test=apb_reset
+test=reset_sweep
+test=random_start +verilator+rand+reset+2 +verilator+seed+7
+test=link_errors
+test=tall_frame
"

# the PHY's behavioural model stands in for its stub
rtl=$(ls rtl/common/pyrenees_pkg.sv rtl/top/*_pkg.sv 2>/dev/null; ls rtl/common/*.sv rtl/partition/*.sv rtl/top/*.sv | grep -v -e '_pkg\.sv$' -e '^rtl/top/dphy_rx\.sv$')
models="model/dphy_rx_model.sv $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v
$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
bench="tb/tcon_model_pkg.sv tb/dsi_host.sv tb/apb_master.sv tb/column_monitor.sv tb/pyrenees_tcon_tb.sv"

mkdir -p $build
verilator --cc --main --exe --timing --assert --timescale 1ns/1ps --top-module pyrenees_tcon_tb --prefix Vbench -o bench \
  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL -DUNIT_DELAY= --Mdir $build/obj $rtl $models $bench >$build/build.log 2>&1 || {
  grep -m 5 '%Error' $build/build.log
  echo "bench build failed, see $build/build.log"
  exit 1
}
make -s -C $build/obj -f Vbench.mk -j $jobs OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >$build/compile.log 2>&1 || {
  tail -5 $build/compile.log
  echo "bench compile failed, see $build/compile.log"
  exit 1
}

passed=0
failed=0
total=0
echo "$runs" | while IFS= read -r args; do
  [ -n "$args" ] || continue
  name=$(echo "$args" | sed -e 's/^+//' -e 's/ +/,/g')
  test=$(echo "$args" | sed -n 's/^+test=\([a-z_]*\).*/\1/p')
  if [ $# -gt 0 ] && ! echo " $* " | grep -q " $test "; then
    continue
  fi
  log=$build/$test.log
  # shellcheck disable=SC2086
  $build/obj/bench +verilator+seed+1 $args +period_ns=10 >$log 2>&1 || true
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $log | tail -1)
  verdict=$(grep -v '^- ' $log | tail -1)
  grep '^FIGURE' $log || true
  printf '%-60s %-24s %s s\n' "$name" "$verdict" "${seconds:-?}"
done | tee $build/summary.txt

total=$(awk '$NF == "s" {sum += $(NF-1)} END {printf "%.1f", sum}' $build/summary.txt)
echo "cpu seconds in all: $total"
grep -c 'BENCH PASS' $build/summary.txt >/dev/null && passed=$(grep -c 'BENCH PASS' $build/summary.txt) || passed=0
failed=$(grep -v '^FIGURE' $build/summary.txt | grep -vc 'BENCH PASS' || true)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
