#!/usr/bin/env bash
set -euo pipefail

build=build/tb/lanes
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# RTL files in compile order and the bench runs, from design.json
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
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

# The sign-off bench runs the top's default of one lane, so this covers the other two.
failed=0
for lanes in 2 3; do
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

  for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' =' ',-')
    log=$out.$name.log
    if timeout 300 "$out/tb" $run +lanes=$lanes +period_ns=8.333 > "$log" 2>&1 &&
       [ "$(verdict "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
      echo "LANES=$lanes $run: pass"
    else
      echo "LANES=$lanes $run: FAIL, see $log"
      failed=1
    fi

    # The specification holds the latency to 48,000 cycles at two lanes. One lane misses it,
    # and that figure is judged by sign-off from the default bench.
    figure=$(awk '/^FIGURE pulse_cycles/ { print $3 }' "$log")
    if [ -n "$figure" ]; then
      echo "LANES=$lanes $run: pulse_cycles $figure"
      if [ "$lanes" = 2 ] && [ "$figure" -gt 48000 ]; then
        echo "LANES=$lanes $run: FAIL, pulse_cycles $figure is above 48000"
        failed=1
      fi
    elif [[ "$run" == *test=workload* ]]; then
      echo "LANES=$lanes $run: FAIL, no pulse_cycles figure"
      failed=1
    fi
  done
done

exit $failed
