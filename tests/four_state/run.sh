#!/bin/bash
# Four-state reset simulation

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD:-$root/build/four_state}
netlist=${SIM_NETLIST:-}
seeds=${SEEDS:-1 2 3 4}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# Design sources: the RTL of design.json, or a netlist
if [ -n "$netlist" ]; then
  echo "four-state: netlist $netlist"
  design=("$netlist")
else
  echo "four-state: RTL"
  mapfile -t design < <(cd "$root" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  design=("${design[@]/#/$root/}")
fi

# Compile; Icarus cannot use the kit's timing checks or constant selects in always_comb and says so
echo "four-state: compiling"
iverilog -g2012 -s four_state_tb -o "$build/four_state" "$here/four_state_tb.sv" "${design[@]}" \
  "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$build/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path\|sorry: constant selects in always_\* processes" "$build/compile.log"
if [ $status -ne 0 ]; then
  echo "FAIL four-state simulation: compile"
  exit 1
fi

# One run a seed, each from random clock phases and region_sel
if [ -z "${seeds// /}" ]; then
  echo "FAIL four-state simulation: no seeds"
  exit 1
fi
failed=0
for seed in $seeds; do
  echo "four-state: seed $seed"
  vvp -n "$build/four_state" +seed=$seed > "$build/seed_$seed.log" 2>&1
  status=$?
  grep -E "^seed|ERROR|samples" "$build/seed_$seed.log" | head -8
  if [ $status -ne 0 ] || ! grep -q "^PASS" "$build/seed_$seed.log"; then
    echo "four-state: seed $seed failed, log in $build/seed_$seed.log"
    failed=$((failed + 1))
  fi
done

# The check must catch a reset that is never asserted
echo "four-state: bad input with pix_rst_n never asserted, must fail"
vvp -n "$build/four_state" +seed=1 +never_reset=pix > "$build/bad_input.log" 2>&1

# Count it as caught only when the testbench saw an unknown output, not on a crash
if grep -q "^PASS" "$build/bad_input.log" || ! grep -q "ERROR unknown control output" "$build/bad_input.log"; then
  echo "four-state: the bad input was not caught, log in $build/bad_input.log"
  failed=$((failed + 1))
else
  grep -m 2 "ERROR" "$build/bad_input.log"
  grep "samples" "$build/bad_input.log"
  echo "four-state: the bad input failed as expected"
fi

if [ $failed -ne 0 ]; then
  echo "FAIL four-state simulation: $failed runs failed"
  exit 1
fi
echo "PASS four-state simulation"
