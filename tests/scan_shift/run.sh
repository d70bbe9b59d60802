#!/bin/bash
# Scan shift simulation

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"
flow_build=${BUILD_DIR:-build/mcfi}
design=${DESIGN:-$flow_build/place.odb}
report=${REPORT:-$flow_build/reports/scan_chains.txt}
build=${BUILD:-build/scan_shift}
seed=${SEED:-1}
broken_chain=${BREAK_CHAIN:-}
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

fail() {
  echo "FAIL scan shift simulation: $1"
  exit 1
}

# Check tools and inputs
for tool in openroad iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
models=("$cells/sg13g2_udp.v"
  "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for file in "$design" "$report" "$cells/sg13g2_stdcell.v" "${models[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# Read the chain lengths from the flow's report
mapfile -t lengths < <(awk '$1 == "chain" { print $2, $4 }' "$report")
[ ${#lengths[@]} -eq 8 ] || fail "$report lists ${#lengths[@]} chains, not 8"
plusargs=()
total=0
for entry in "${lengths[@]}"; do
  read -r chain length <<< "$entry"
  [[ $chain =~ ^[0-7]$ && $length =~ ^[0-9]+$ ]] || fail "cannot parse '$entry' in $report"
  plusargs+=("+length$chain=$length")
  total=$((total + length))
  echo "scan shift: chain $chain has $length flip-flops in $report"
done

# Write the netlist, with one chain broken on request
if [ -n "$broken_chain" ]; then
  [[ $broken_chain =~ ^[0-7]$ ]] || fail "BREAK_CHAIN must be 0 to 7"
  netlist=$build/scan_broken_$broken_chain.v
else
  netlist=$build/scan.v
fi
echo "scan shift: writing $netlist from $design"
DESIGN=$design SCAN_NETLIST=$netlist BREAK_CHAIN=$broken_chain \
  openroad -no_init -no_splash -threads 3 -exit "$here/write_netlist.tcl" > "$build/netlist.log" 2>&1
status=$?
grep -E "^(Design has|Broke|Wrote|Error|\[ERROR)" "$build/netlist.log"
[ $status -eq 0 ] && grep -q "^Wrote" "$build/netlist.log" || fail "netlist, log in $build/netlist.log"
flops=$(grep -m 1 "^Design has" "$build/netlist.log" | awk '{ print $3 }')
[ "$flops" = "$total" ] || fail "the netlist has $flops scan flip-flops, the report $total"

# Delay Q by 0.1 ns in a copy of the cell models. The kit's models have no
# delays, so on one edge a flip-flop deeper in a clock tree can take its
# neighbour's new Q and the chain loses a bit.
delayed=$build/sg13g2_stdcell_q_delay.v
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #(0.1) (\2, \3);/' "$cells/sg13g2_stdcell.v" > "$delayed"
awk '/^module sg13g2_sdfrbpq_1 /, /^endmodule/' "$delayed" | grep -q "buf #(0.1) (Q, int_fwire_IQ)" \
  || fail "cannot add the Q delay to the cell models"
echo "scan shift: cell models with a Q delay of 0.1 ns in $delayed"

# Compile; Icarus cannot use the kit's timing checks and says so
echo "scan shift: compiling"
iverilog -g2012 -s scan_shift_tb -o "$build/scan_shift" "$here/scan_shift_tb.sv" "$netlist" \
  "$delayed" "${models[@]}" > "$build/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$build/compile.log" | head -20
[ $status -eq 0 ] || fail "compile, log in $build/compile.log"

# Shift a random pattern through every chain
echo "scan shift: simulating with seed $seed"
vvp -n "$build/scan_shift" +seed=$seed "${plusargs[@]}" 2>&1 | tee "$build/shift.log"
[ ${PIPESTATUS[0]} -eq 0 ] || fail "simulation, log in $build/shift.log"
grep -q "^PASS" "$build/shift.log" || fail "see $build/shift.log"
echo "PASS scan shift simulation"
