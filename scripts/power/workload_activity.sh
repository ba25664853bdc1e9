#!/usr/bin/env bash
set -uo pipefail

fail() {
  echo "ACTIVITY FAIL: $*"
  exit 1
}

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  fail "usage: scripts/power/workload_activity.sh ODB [OUT_DIR]"
fi
database=$(realpath -m "$1")
out=${2:+$(realpath -m "$2")}
cd "$(dirname "$0")/../.."
out=${out:-build/power/$(basename "$database" .odb)}
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
jobs=4

# TOOLS AND INPUTS
for tool in openroad verilator python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
models=(
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  scripts/power/sequential_cells.sv
)
for file in "$database" "${models[@]}" design.json tb/palermo_peq_tb.sv tests/cases/workload_500us_lanes_1.stim.hex; do
  [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)

# RUN SETTINGS
# The workload run and the clk_core period are taken from design.json, so
# that the activity is that of the bench run which sign-off measures.
settings=$(python3 - <<'EOF'
import json
design = json.load(open("design.json"))
runs = design["bench"]["plusargs"]
if "+test=workload" not in runs:
    raise SystemExit("design.json has no +test=workload bench run")
period = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core"]
if len(period) != 1 or not period[0]:
    raise SystemExit("design.json gives no clk_core period")
print(period[0], design["bench"]["top"])
EOF
) || fail "could not read the bench settings from design.json: $settings"
read -r period bench_top <<< "$settings"
[ "$bench_top" = palermo_peq_tb ] || fail "design.json names bench top $bench_top, the wrapper expects palermo_peq_tb"

# NETLIST
# Fillers are left out of the netlist because they have no function and
# would add 270,000 empty instances to the build.
netlist=$out/netlist.v
cat > "$out/write_netlist.tcl" <<EOF
read_db $database
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    set type [\$master getType]
    if { \$type in { CORE_SPACER CORE_WELLTAP } || [string match ENDCAP* \$type] } {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $netlist.tmp
EOF
if ! openroad -no_init -no_splash -threads 2 -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 ||
   [ ! -s "$netlist.tmp" ]; then
  fail "write_verilog from $database failed, see $out/write_netlist.log"
fi
mv "$netlist.tmp" "$netlist"
echo "netlist $netlist, written from $database"

# SIMULATION NETLIST
# Every sequential cell goes to its model in sequential_cells.sv, and one
# that has none stops the run.
sim_netlist=$out/netlist_sim.v
sed -E 's/^([[:space:]]*)sg13g2_(s?dfrbpq?_[12]|sdfbbp_1|dlhq_1|dl[hl]rq?_1|s?lgcp_1)([[:space:]])/\1power_\2\3/' \
  "$netlist" > "$sim_netlist"
unmodelled=$(grep -oE '^[[:space:]]*sg13g2_(df|sdf|dl[hl]|s?lgcp)[a-z0-9_]*' "$sim_netlist" | sort -u | tr -d ' ' | tr '\n' ' ')
[ -z "$unmodelled" ] || fail "sequential cells without a model: $unmodelled"
for cell in $(grep -oE '^[[:space:]]*power_[a-z0-9_]+' "$sim_netlist" | sort -u); do
  grep -q "^module $cell " scripts/power/sequential_cells.sv || fail "no model for $cell in scripts/power/sequential_cells.sv"
done
rams=$(grep -cE '^\s*RM_IHPSG13_1P_[0-9x]+_c2_bm_bist ' "$sim_netlist")
[ "$rams" -eq 6 ] || fail "the netlist holds $rams RAM macros, the design has 6"

# WRAPPER
# The wrapper starts the SAIF dump and leaves the bench as it is. The SAIF
# is read by instance pin, so the cell ports are traced while the bench and
# the RAM arrays are not. Tracing is switched off by scope for the bench,
# because switching off its file would also drop the DUT that it holds.
# Yosys names most cells and nets with a leading underscore, which Verilator
# leaves out of the trace unless told otherwise.
cat > "$out/power_top.sv" <<'EOF'
module power_top;
  palermo_peq_tb bench ();

  string saif_path;

  initial begin
    if (!$value$plusargs("saif=%s", saif_path))
      saif_path = "workload.saif";
    $dumpfile(saif_path);
    $dumpvars(0, bench.dut);
  end
endmodule
EOF
cat > "$out/tracing.vlt" <<'EOF'
`verilator_config
tracing_off -scope "power_top" -levels 1
tracing_off -scope "power_top.bench" -levels 1
tracing_off -scope "power_top.bench.unnamedblk*"
tracing_off -file "*/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
EOF

# BUILD
start=$(date +%s)
if ! verilator --binary --timing -j $jobs --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
       --top-module power_top --Mdir "$out/obj" -o workload \
       "$out/tracing.vlt" "${models[@]}" "$sim_netlist" tb/palermo_peq_tb.sv "$out/power_top.sv" \
       > "$out/build.log" 2>&1 || [ ! -x "$out/obj/workload" ]; then
  fail "the bench did not build, see $out/build.log"
fi
echo "build $(( $(date +%s) - start )) s"

# WORKLOAD
# The time-out only stops a hung run. The 1.1 netlist simulated 3.03 ms of
# workload at about 3 us a second.
saif=$out/workload.saif
log=$out/workload.log
rm -f "$saif"
start=$(date +%s)
timeout 5400 "$out/obj/workload" +test=workload +period_ns=$period +saif="$saif" > "$log" 2>&1
status=$?
echo "workload $(( $(date +%s) - start )) s"
grep -E '^(run |workload|FIGURE|BENCH)' "$log"
verdict=$(awk '/^- (.*: Verilog \$finish|S i m u l a t i o n)/ { exit } NF { last = $0 } END { print last }' "$log")
if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -qE 'BENCH (FAIL|ERROR)|%Error' "$log"; then
  fail "the workload run did not pass (exit $status, last line '$verdict'), see $log"
fi
# Every cell has at least two traced ports, so fewer signals than twice
# the cells means that tracing missed part of the DUT.
cell_count=$(grep -cE '^[[:space:]]*(sg13g2|power|RM_IHPSG13)_[A-Za-z0-9_]+ ' "$sim_netlist")
signals=$(grep -c '(T0 ' "$saif" 2>/dev/null || true)
if [ ! -s "$saif" ] || ! grep -q '(INSTANCE dut' "$saif"; then
  fail "$saif is missing or holds no dut scope"
fi
if [ "${signals:-0}" -lt $((2 * cell_count)) ]; then
  fail "$saif holds ${signals:-0} signals for $cell_count cells, so tracing missed part of the DUT"
fi
echo "saif $saif, scope power_top/bench/dut, $signals signals for $cell_count cells"
echo "ACTIVITY PASS"
