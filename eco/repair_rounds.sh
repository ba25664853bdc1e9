#!/usr/bin/env bash
# Extraction, checks and repair of the patched database, in rounds until no
# corner and mode misses, three at most. Each corner is extracted and each
# corner and mode is checked in a session of its own.
set -uo pipefail
input=$1
results=$2
reports=$3
threads=${NUM_CORES:-8}
openroad_one="openroad -no_init -no_splash -threads 1 -exit"
openroad_all="openroad -no_init -no_splash -threads $threads -exit"
declare -A scale=([slow]=1.15 [typ]=1.0 [fast]=0.89)

database=$input
for round in 1 2 3 4; do
  # PARASITICS
  pids=()
  for corner in slow typ fast; do
    ECO_INPUT=$database ECO_RC_SCALE=${scale[$corner]} ECO_SPEF_OUTPUT=$results/7_r${round}_$corner.spef \
      $openroad_one flow/eco_extract.tcl > "$reports/extract_r${round}_$corner.log" 2>&1 &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || { echo "ECO: extraction failed in round $round, see $reports"; exit 1; }
  done

  # CHECKS
  pids=()
  lists=()
  for corner in slow typ fast; do
    for mode in func shift; do
      list=$results/7_r${round}_${corner}_$mode.misses
      lists+=("$list")
      ECO_CORNER=$corner ECO_MODE=$mode ECO_INPUT=$database ECO_SPEF=$results/7_r${round}_$corner.spef ECO_LIST=$list \
        $openroad_one eco/check.tcl > "$reports/check_r${round}_${corner}_$mode.log" 2>&1 &
      pids+=($!)
    done
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || { echo "ECO: a check failed in round $round, see $reports"; exit 1; }
  done
  grep -h "^ECO " "$reports"/check_r${round}_*.log
  misses=$(cat "${lists[@]}" | grep -c -E '^(hold|setup|electrical) ')
  if [ "$misses" -eq 0 ]; then
    echo "ECO: round $round found no miss at any corner or mode"
    cp "$database" "$results/7_repaired.odb"
    exit 0
  fi
  if [ "$round" -eq 4 ]; then
    echo "ECO: $misses misses remain after three repair rounds"
    cp "$database" "$results/7_repaired.odb"
    exit 1
  fi

  # REPAIR
  ECO_INPUT=$database ECO_LISTS="${lists[*]}" ECO_ROUND=$round ECO_SPEF_SLOW=$results/7_r${round}_slow.spef ECO_PATCH=$results/patch.tcl ECO_OUTPUT=$results/7_r${round}_repaired.odb \
    ECO_REPORT=$reports/repair_r$round.txt ECO_DRC_REPORT=$reports/repair_r${round}_drc.rpt \
    $openroad_all eco/repair.tcl > "$reports/repair_r$round.log" 2>&1 || \
    { tail -n 20 "$reports/repair_r$round.log"; exit 1; }
  grep -h "^ECO repair" "$reports/repair_r$round.txt"
  database=$results/7_r${round}_repaired.odb
done
