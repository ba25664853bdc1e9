#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

build=build/sims/four_state
results=${RESULTS:-build/flow/results/ihp-sg13g2/palermo_peq/${FLOW_VARIANT:-base}}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# NETLIST
# The synthesized netlist unless another one is given. A database is
# written out as a netlist first.
netlist=${1:-${FOUR_STATE_NETLIST:-$results/1_2_yosys.v}}
if [[ $netlist == *.odb ]]; then
  database=$netlist
  netlist=$build/$(basename "$database" .odb).v
  if [ ! -f "$database" ]; then
    echo "FOUR-STATE FAIL: $database is missing"
    exit 1
  fi
  printf 'read_db %s\nwrite_verilog %s.tmp\n' "$database" "$netlist" > "$build/write_netlist.tcl"
  if ! openroad -no_init -no_splash -threads 2 -exit "$build/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 ||
     [ ! -s "$netlist.tmp" ]; then
    echo "FOUR-STATE FAIL: write_verilog from $database failed, see $build/write_netlist.log"
    exit 1
  fi
  mv "$netlist.tmp" "$netlist"
  echo "netlist $netlist, written from $database"
else
  echo "netlist $netlist"
fi
if [ ! -s "$netlist" ]; then
  echo "FOUR-STATE FAIL: $netlist is missing or empty"
  exit 1
fi

# SIMULATION NETLIST
# Every flop gets 100 ps from clock to output, and a sequential cell that
# has no such wrapper stops the run.
sim_netlist=$build/netlist_delayed.v
sed -E 's/^([[:space:]]*)sg13g2_(s?dfrbpq?_[12])([[:space:]])/\1delayed_\2\3/' "$netlist" > "$sim_netlist"
unwrapped=$(grep -oE '\bsg13g2_(dl[hl][a-z]*|sdfbbp|lgcp|s?dfrbpq?)_[0-9]+\b' "$sim_netlist" | sort -u | tr '\n' ' ')
if [ -n "$unwrapped" ]; then
  echo "FOUR-STATE FAIL: sequential cells without a delayed model: $unwrapped"
  exit 1
fi

# The bench reaches the six RAMs by their instance names.
rams=$(grep -cE '^\s*RM_IHPSG13_1P_[0-9x]+_c2_bm_bist ' "$netlist")
if [ "$rams" -ne 6 ]; then
  echo "FOUR-STATE FAIL: the netlist holds $rams RAM macros, the bench expects 6"
  exit 1
fi

# BUILD
models=(
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
)
if ! iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$build/four_state.vvp" \
       "${models[@]}" tests/scan_shift/delayed_flops.sv "$sim_netlist" \
       tests/four_state/four_state_tb.sv > "$build/build.log" 2>&1; then
  echo "FOUR-STATE FAIL: the bench did not build, see $build/build.log"
  exit 1
fi

# SIMULATION
log=$build/four_state.log
timeout 300 vvp -n "$build/four_state.vvp" > "$log" 2>&1
status=$?
grep -vE '^(VCD|.*\$finish called)' "$log"
if [ $status -ne 0 ] || [ "$(grep -E '^FOUR-STATE (PASS|FAIL)$' "$log")" != "FOUR-STATE PASS" ]; then
  echo "FOUR-STATE FAIL (exit $status), see $log"
  exit 1
fi
