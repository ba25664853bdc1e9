#!/usr/bin/env bash
set -euo pipefail

build=build/bench/lanes
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# RTL files in compile order, from design.json
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
models=(
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
)

# Verilator prints its own report after $finish, so the verdict is the last line before it.
verdict() {
  awk '/^- (.*: Verilog \$finish|S i m u l a t i o n)/ { exit } NF { last = $0 } END { print last }' "$1"
}

# runs whose outcome holds at every lane count, plus the workload where three lanes keep up
runs_1="resets resets_step seeds malformed solver registers backpressure short"
runs_3="workload $runs_1"
failed=0

for lanes in 1 3; do
  out=$build/lanes$lanes

  # -G reaches only the top module, so a copy of the bench sets LANES on dut
  bench=$build/palermo_peq_tb_lanes$lanes.sv
  sed "s/^  palermo_peq dut (/  palermo_peq #(.LANES($lanes)) dut (/" tb/palermo_peq_tb.sv > "$bench"
  grep -q "LANES($lanes)) dut" "$bench"

  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module palermo_peq_tb --Mdir "$out" -o tb \
    "${models[@]}" "${rtl[@]}" "$bench" > "$out.build.log" 2>&1 || {
      echo "LANES=$lanes: build failed, see $out.build.log"
      exit 1
    }
  runs=$runs_1
  [ "$lanes" = 3 ] && runs=$runs_3
  for run in $runs; do
    log=$out.$run.log
    if timeout 300 "$out/tb" +test=$run +period_ns=8.333 > "$log" 2>&1 &&
       [ "$(verdict "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
      echo "LANES=$lanes $run: pass"
    else
      echo "LANES=$lanes $run: FAIL, see $log"
      failed=1
    fi
  done
done

exit $failed
