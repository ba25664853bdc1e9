#!/usr/bin/env bash
set -euo pipefail

# LANES_BUILD moves the build folder, e.g. LANES_BUILD=build/tb/lanes_trial
build=${LANES_BUILD:-build/tb/lanes}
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

# The sign-off bench runs the top's default of one lane, so this covers the other two. Two and
# three lanes are rated for 2.5 kHz, so every run gets +prt_us=400: the workload runs at that
# PRT (the bench's default of 500 us is the one-lane rating), and the workload's 400 us entry,
# the one-lane overload run, is then the same run and is not repeated.
prt=+prt_us=400
limit=48000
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

  declare -A done_runs=()
  for run in "${runs[@]}"; do
    key=$(echo $run $prt | tr ' ' '\n' | sort -u | tr '\n' ' ')
    if [ -n "${done_runs[$key]:-}" ]; then
      echo "LANES=$lanes $run: same as $(echo ${done_runs[$key]}) with $prt"
      continue
    fi
    done_runs[$key]=$run
    name=$(echo "$run" | tr -d '+' | tr ' =' ',-')
    log=$out.$name.log
    if timeout 300 "$out/tb" $run $prt +lanes=$lanes +period_ns=8.333 > "$log" 2>&1 &&
       [ "$(verdict "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
      echo "LANES=$lanes $run: pass"
    else
      echo "LANES=$lanes $run: FAIL, see $log"
      failed=1
    fi

    # The specification holds the latency to 48,000 cycles at two and three lanes at a 400 us
    # PRT. The one-lane figure, 60,000 at 500 us, is judged by sign-off from the default bench.
    figure=$(awk '/^FIGURE pulse_cycles/ { print $3 }' "$log")
    if [ -n "$figure" ]; then
      echo "LANES=$lanes $run: pulse_cycles $figure"
      if [ "$figure" -gt "$limit" ]; then
        echo "LANES=$lanes $run: FAIL, pulse_cycles $figure is above $limit"
        failed=1
      fi
    elif [[ "$run" == *test=workload* ]]; then
      echo "LANES=$lanes $run: FAIL, no pulse_cycles figure"
      failed=1
    fi
  done
done

exit $failed
