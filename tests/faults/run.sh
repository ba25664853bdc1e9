#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
faults=$root/tests/faults
flow_results=$root/build/flow/results/ihp-sg13g2/palermo_peq
results=${RESULTS:-$flow_results/base}
eco_results=${ECO_RESULTS:-$flow_results/eco}
build=${FAULT_BUILD:-$root/build/faults}

# CASES
# Fault, the check that must catch it and its corner and mode, then other
# checks that must still pass on the damaged inputs
cases=(
  "notch_cell check-floorplan - -"
  "floorplan_cells check-floorplan - -"
  "floorplan_cells utilization - -"
  "hold_cells hold-area slow func typical-hold:typ:func clock-report:slow:func"
  "hold_buffer typical-hold typ func hold-area:fast:func clock-report:typ:func"
  "clock_leaf clock-report slow func typical-hold:typ:func typical-hold:typ:shift hold-area:slow:shift"
  "ram_clock clock-report slow func"
  "scan_swap scan-shift - - four-state:-:-"
  "scan_enable scan-shift - -"
  "gate_valid_reset four-state - -"
)
selected=("$@")
for name in "${selected[@]}"; do
  if ! printf '%s\n' "${cases[@]}" | grep -q "^$name "; then
    echo "FAULTS FAIL: no fault named $name"
    exit 1
  fi
done

for file in "$results/2_floorplan.odb" "$results/1_2_yosys.v" "$eco_results/6_final.odb" "$eco_results/6_final.v" \
            "$eco_results/6_final.spef" "$eco_results/6_final_slow.spef" "$eco_results/6_final_fast.spef"; do
  if [ ! -f "$file" ]; then
    echo "FAULTS FAIL: $file is missing"
    exit 1
  fi
done

# CHECKOUT COPY
# The checks run from a copy, so that their reports and simulation folders
# stay under the build folder.
tree=$build/checkout
rm -rf "$tree"
mkdir -p "$tree"
(cd "$root" && tar -cf - Makefile design.json flow scripts constraints tests) | tar -xf - -C "$tree"
checks=(make -C "$tree" --no-print-directory)

# PLANTING
# Each fault is planted in a folder of its own, with links to the clean
# files that it leaves alone.
plant() {
  local fault=$1 folder=$2
  rm -rf "$folder"
  mkdir -p "$folder"
  for file in 6_final.spef 6_final_slow.spef 6_final_fast.spef; do
    ln -s "$eco_results/$file" "$folder/$file"
  done
  case $fault in
    notch_cell|hold_cells|hold_buffer|clock_leaf|ram_clock)
      INPUT_ODB=$eco_results/6_final.odb OUTPUT_ODB=$folder/6_final.odb \
        openroad -no_init -no_splash -threads 4 -exit "$faults/$fault.tcl" > "$folder/plant.log" 2>&1 &&
        [ -s "$folder/6_final.odb" ] && ! grep -q "^\[ERROR" "$folder/plant.log"
      ;;
    floorplan_cells)
      INPUT_ODB=$results/2_floorplan.odb OUTPUT_ODB=$folder/2_floorplan.odb \
        openroad -no_init -no_splash -threads 4 -exit "$faults/$fault.tcl" > "$folder/plant.log" 2>&1 &&
        [ -s "$folder/2_floorplan.odb" ] && ! grep -q "^\[ERROR" "$folder/plant.log"
      ;;
    scan_swap|scan_enable)
      sed -f "$faults/$fault.sed" "$eco_results/6_final.v" > "$folder/6_final.v" &&
        [ "$(diff "$eco_results/6_final.v" "$folder/6_final.v" | grep -c '^>')" -eq "$(grep -c '^/' "$faults/$fault.sed")" ]
      ;;
    gate_valid_reset)
      sed -f "$faults/$fault.sed" "$results/1_2_yosys.v" > "$folder/1_2_yosys.v" &&
        [ "$(diff "$results/1_2_yosys.v" "$folder/1_2_yosys.v" | grep -c '^>')" -eq "$(grep -c '^/' "$faults/$fault.sed")" ]
      ;;
  esac
}

# CHECK RUNS
# A check is run through its Makefile target on one folder of inputs.
# Arguments: check, corner, mode, folder of the routed database, folder of
# the floorplan and synthesized netlist.
run_check() {
  local check=$1 corner=$2 mode=$3 routed=$4 base=$5 reports=$6
  case $check in
    check-floorplan)
      "${checks[@]}" check-floorplan RESULTS="$base" PLACED_ODB="$routed/6_final.odb" ;;
    utilization)
      "${checks[@]}" utilization RESULTS="$base" PLACED_ODB="$routed/6_final.odb" ;;
    hold-area|clock-report)
      "${checks[@]}" "$check" TIMING_ODB="$routed/6_final.odb" TIMING_CORNERS="$corner" TIMING_MODES="$mode" \
        REPORTS="$reports" ;;
    typical-hold)
      "${checks[@]}" typical-hold TIMING_ODB="$routed/6_final.odb" TIMING_MODES="$mode" REPORTS="$reports" ;;
    scan-shift)
      "${checks[@]}" scan-shift RESULTS="$base" SIM_ODB="$routed/6_final.v" ;;
    four-state)
      "${checks[@]}" four-state RESULTS="$base" SIM_ODB="$routed/6_final.v" ;;
  esac
}

fail_pattern='^(FAIL |SCAN FAIL$|FOUR-STATE FAIL$|FLOORPLAN RULES FAILED)'
pass_pattern='^(PASS |SCAN PASS$|FOUR-STATE PASS$|FLOORPLAN RULES PASSED$)'
failed=0
declare -A clean_done planted

for entry in "${cases[@]}"; do
  read -r fault check corner mode others <<< "$entry"
  if [ ${#selected[@]} -gt 0 ] && [[ " ${selected[*]} " != *" $fault "* ]]; then
    continue
  fi

  # Clean run, once for each check, corner and mode
  key="$check $corner $mode"
  if [ -z "${clean_done[$key]:-}" ]; then
    clean_done[$key]=1
    log=$build/clean_${check}_${corner}_${mode}.log
    run_check "$check" "$corner" "$mode" "$eco_results" "$results" "$build/clean/reports" > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -qE "$pass_pattern" "$log" && ! grep -qE "$fail_pattern" "$log"; then
      echo "clean   $check ($corner, $mode): passes"
    else
      echo "clean   $check ($corner, $mode): no pass verdict (exit $status), see $log"
      failed=1
    fi
    grep -E "$pass_pattern|$fail_pattern" "$log" | sed 's/^/        /'
  fi

  # Damaged run
  folder=$build/$fault
  if [ -z "${planted[$fault]:-}" ]; then
    if ! plant "$fault" "$folder"; then
      echo "fault   $fault: could not be planted, see $folder"
      failed=1
      continue
    fi
    planted[$fault]=1
  fi
  routed=$eco_results
  base=$results
  case $fault in
    floorplan_cells|gate_valid_reset) base=$folder ;;
    *) routed=$folder ;;
  esac
  log=$folder/$check.log
  run_check "$check" "$corner" "$mode" "$routed" "$base" "$folder/reports" > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -qE "$fail_pattern" "$log"; then
    echo "fault   $fault: $check fails (exit $status)"
  else
    echo "fault   $fault: $check prints no fail verdict (exit $status), see $log"
    failed=1
  fi
  grep -E "$fail_pattern" "$log" | sed 's/^/        /'

  # Other checks on the same damaged inputs
  for other in ${others:-}; do
    IFS=: read -r other_check other_corner other_mode <<< "$other"
    log=$folder/${other_check}_${other_corner}_${other_mode}.log
    run_check "$other_check" "$other_corner" "$other_mode" "$routed" "$base" "$folder/reports" > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -qE "$pass_pattern" "$log" && ! grep -qE "$fail_pattern" "$log"; then
      echo "        $other_check ($other_corner, $other_mode) still passes"
    else
      echo "        $other_check ($other_corner, $other_mode) does not pass (exit $status), see $log"
      failed=1
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "FAULTS FAIL"
  exit 1
fi
echo "FAULTS PASS"
