#!/bin/bash
# Clock switch on the RTL and the routed netlist

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD:-$root/build/clock_switch}
netlist=${NETLIST:?NETLIST must name the routed netlist}
spef_slow=${SPEF_SLOW:?SPEF_SLOW must name the slow-corner parasitics}
spef_fast=${SPEF_FAST:?SPEF_FAST must name the fast-corner parasitics}
database=${DB:-}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
export PROC_CLK_NET=dut.u_clocks_u_proc_mux_u_test.Y
export PIX_CLK_NET=dut.u_clocks_u_pix_mux_u_test.Y
mkdir -p "$build"
failed=0

# RTL, with its own bad input
echo "clock switch: RTL"
BUILD=$build/rtl bash "$here/run.sh" > "$build/rtl.log" 2>&1 || failed=$((failed + 1))
tail -n 1 "$build/rtl.log"

# A hold of region_sel shorter than the longest switch lets a change reverse a switch in flight
echo "clock switch: RTL with region_sel held 60 ns, must fail"
SELECT_HOLD=60000 SEEDS="1 2" BUILD=$build/short_hold bash "$here/run.sh" > "$build/short_hold.log" 2>&1
if ! grep -q "^FAIL clock mux switch simulation" "$build/short_hold.log" || ! grep -q "^SUMMARY mux=pix .*changes_in_flight=[1-9]" "$build/short_hold.log"; then
  echo "clock switch: the short hold did not fail with changes in flight"
  failed=$((failed + 1))
else
  echo "clock switch: the short hold failed as expected"
fi

# Write the SDF of each corner
echo "clock switch: SDF from $spef_slow and $spef_fast"
(cd "$root" && DB=$database SIM_NETLIST=$netlist SPEF_SLOW=$spef_slow SPEF_FAST=$spef_fast \
  SDF_SLOW=$build/mcfi_slow.sdf SDF_FAST=$build/mcfi_fast.sdf \
  openroad -no_init -no_splash -threads 2 -exit tests/clock_mux/write_sdf.tcl) > "$build/write_sdf.log" 2>&1 \
  || { tail -n 5 "$build/write_sdf.log"; echo "FAIL clock switch: SDF"; exit 1; }
grep "longest delay" "$build/write_sdf.log"

# Cut both muxes' fan-in cone, and the bad input with one flip-flop on the wrong edge
python3 "$here/cut_clocks.py" --netlist "$netlist" --cells "$cells" --output "$build/clocks_cut.v" \
  --sdf "$build/mcfi_slow.sdf" "$build/clocks_slow.sdf" --sdf "$build/mcfi_fast.sdf" "$build/clocks_fast.sdf" \
  > "$build/cut.log" 2>&1 || { tail -n 5 "$build/cut.log"; echo "FAIL clock switch: cut"; exit 1; }
python3 "$here/cut_clocks.py" --netlist "$netlist" --cells "$cells" --output "$build/clocks_bad.v" \
  --invert-clock u_clocks.u_pix_mux.enable_b --sdf "$build/mcfi_fast.sdf" "$build/clocks_bad_fast.sdf" \
  > "$build/cut_bad.log" 2>&1 || { tail -n 5 "$build/cut_bad.log"; echo "FAIL clock switch: cut"; exit 1; }
grep "cells in the cone\|bad input" "$build/cut.log" "$build/cut_bad.log"
for corner in slow fast; do
  cp "$build/mcfi_$corner.sdf.latency" "$build/clocks_$corner.sdf.latency"
done
cp "$build/mcfi_fast.sdf.latency" "$build/clocks_bad_fast.sdf.latency"

# Netlist at each corner
for corner in slow fast; do
  echo "clock switch: netlist, $corner corner"
  SIM_NETLIST=$build/clocks_cut.v SIM_SDF=$build/clocks_$corner.sdf BUILD=$build/$corner \
    bash "$here/run.sh" > "$build/$corner.log" 2>&1 || failed=$((failed + 1))
  grep "^SUMMARY mux" "$build/$corner.log"
  tail -n 1 "$build/$corner.log"
done

# The bad input must give a pix pulse shorter than half the limit
echo "clock switch: bad netlist, must fail"
SIM_NETLIST=$build/clocks_bad.v SIM_SDF=$build/clocks_bad_fast.sdf BUILD=$build/bad SEEDS=1 ACTIONS=100 \
  bash "$here/run.sh" > "$build/bad.log" 2>&1
shortest=$(sed -n 's/^SUMMARY mux=pix .*shortest_high_ps=\([0-9]*\) shortest_low_ps=\([0-9]*\).*/\1 \2/p' "$build/bad.log" | tr ' ' '\n' | sort -n | head -n 1)
if [ -z "$shortest" ]; then
  echo "clock switch: no summary from the bad netlist"
  failed=$((failed + 1))
elif [ "$shortest" -ge 3516 ]; then
  echo "clock switch: the bad netlist gave no pix pulse below 3516 ps (shortest $shortest ps)"
  failed=$((failed + 1))
else
  echo "clock switch: the bad netlist failed as expected, pix pulse of $shortest ps"
fi

if [ $failed -ne 0 ]; then
  echo "FAIL clock switch: $failed parts failed, logs in $build"
  exit 1
fi
echo "PASS clock switch"
