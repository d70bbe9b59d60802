#!/bin/bash
# Clock mux switch simulation

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD:-$root/build/clock_mux}
netlist=${SIM_NETLIST:-}
sdf=${SIM_SDF:-}
seeds=${SEEDS:-1 2 3 4 5 6 7 8}
actions=${ACTIONS:-1000}
select_hold=${SELECT_HOLD:+"+select_hold=$SELECT_HOLD"}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# Compile one simulation; the kit's timing checks give warnings that Icarus cannot use
compile() {
  local output=$1
  shift
  iverilog -g2012 "${timing[@]}" -o "$output" "$@" \
    "$here/clock_mux_tb.sv" "$here/clock_mux_monitor.sv" \
    "${sources[@]}" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    > "$output.log" 2>&1
  local status=$?
  grep -v "sorry: ifnone with an edge-sensitive path\|sorry: constant selects in always_\* processes\|warning: Timing checks are not supported" "$output.log"
  return $status
}

timing=()
if [ -n "$netlist" ]; then
  echo "clock mux: netlist $netlist"
  [ -f "$netlist" ] || { echo "FAIL clock mux: no netlist $netlist"; exit 1; }
  sources=("$netlist")
  if grep -q "^ RM_IHPSG13" "$netlist"; then
    sources+=("$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
      "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
  fi
  netlist_defines=(-DNETLIST
    "-DPROC_CLK_NET=${PROC_CLK_NET:-dut.\\u_clocks.u_proc_mux.u_test .Y}"
    "-DPIX_CLK_NET=${PIX_CLK_NET:-dut.\\u_clocks.u_pix_mux.u_test .Y}")
  if [ -n "$sdf" ]; then
    [ -f "$sdf" ] && [ -f "$sdf.latency" ] || { echo "FAIL clock mux: no SDF $sdf or no $sdf.latency"; exit 1; }
    source_latency=$(sed -n 's/.*source_latency_ps=\([0-9]*\).*/\1/p' "$sdf.latency")
    control_latency=$(sed -n 's/.*control_latency_ps=\([0-9]*\).*/\1/p' "$sdf.latency")
    scan_latency=$(sed -n 's/.*scan_latency_ps=\([0-9]*\).*/\1/p' "$sdf.latency")
    [ -n "$source_latency" ] && [ -n "$control_latency" ] && [ -n "$scan_latency" ] || { echo "FAIL clock mux: unreadable $sdf.latency"; exit 1; }
    echo "clock mux: layout delays from $sdf, up to $source_latency ps from a source and $control_latency ps from scan_mode or a reset"
    echo "clock mux: latencies $(head -n 1 "$sdf.latency")"
    timing=(-gspecify -ginterconnect)
    netlist_defines+=("-DSDF_FILE=\"$sdf\"" "-DSOURCE_LATENCY=$source_latency" "-DCONTROL_LATENCY=$control_latency" "-DSCAN_LATENCY=$scan_latency")
  fi
else
  echo "clock mux: RTL"
  sources=("$root/rtl/mcfi_clocks.sv" "$root/rtl/mcfi_clock_mux.sv" "$root/rtl/mcfi_clock_test_mux.sv"
    "$root/rtl/mcfi_reset_sync.sv" "$root/rtl/mcfi_sync2.sv")
  netlist_defines=()
fi

compile "$build/clock_mux" "${netlist_defines[@]}" || { echo "FAIL clock mux: compile"; exit 1; }

# Random phases and switch times, one seed a run
failed=0
for seed in $seeds; do
  echo "clock mux: seed $seed, $actions actions${SELECT_HOLD:+, region_sel held $SELECT_HOLD ps}"
  vvp -n "$build/clock_mux" +seed=$seed +actions=$actions $select_hold > "$build/seed_$seed.log" 2>&1
  status=$?
  grep -E "ERROR|action|power-up|end:|SDF|sdf" "$build/seed_$seed.log" | grep -v "^SUMMARY" | head -20
  grep "^SUMMARY" "$build/seed_$seed.log"
  # An SDF entry that finds no cell or wire leaves a delay out
  if [ -n "$sdf" ] && grep -q "SDF ERROR\|SDF WARNING\|Could not find\|NULL handle" "$build/seed_$seed.log"; then
    grep -m 5 "SDF ERROR\|SDF WARNING\|Could not find\|NULL handle" "$build/seed_$seed.log"
    echo "clock mux: seed $seed did not take every delay of $sdf"
    failed=$((failed + 1))
  elif [ $status -ne 0 ] || ! grep -q "^PASS" "$build/seed_$seed.log"; then
    echo "clock mux: seed $seed failed, log in $build/seed_$seed.log"
    failed=$((failed + 1))
  fi
done

# The check must catch enables that skip their falling-edge stage
if [ -z "$netlist" ]; then
  echo "clock mux: bad input without the falling-edge stage, must fail"
  compile "$build/clock_mux_bad" -DNO_FALLING_EDGE_STAGE || { echo "FAIL clock mux: compile"; exit 1; }
  vvp -n "$build/clock_mux_bad" +seed=1 +actions=50 > "$build/bad_input.log" 2>&1
  if grep -q "^PASS" "$build/bad_input.log"; then
    echo "clock mux: the bad input passed"
    failed=$((failed + 1))
  else
    grep -m 3 "ERROR" "$build/bad_input.log"
    echo "clock mux: the bad input failed as expected"
  fi
fi

# The check must also catch the proc mux's enable_b_1 left out of the mux reset
if [ -z "$netlist" ]; then
  echo "clock mux: bad input with enable_b_1 of the proc mux never reset, must fail"
  sed -e 's/^module mcfi_clock_mux (/module mcfi_clock_mux_no_reset (/' \
    -e '/enable_b_1 <= /d' \
    -e 's/^endmodule$/  always_ff @(posedge clk_b) begin\n    enable_b_1 <= select_b \& disable_a;\n  end\n\nendmodule/' \
    "$root/rtl/mcfi_clock_mux.sv" > "$build/mcfi_clock_mux_no_reset.sv"
  sed -e 's/^  mcfi_clock_mux u_proc_mux (/  mcfi_clock_mux_no_reset u_proc_mux (/' \
    "$root/rtl/mcfi_clocks.sv" > "$build/mcfi_clocks_no_reset.sv"
  if [ "$(grep -c 'enable_b_1 <=' "$build/mcfi_clock_mux_no_reset.sv")" != 1 ] ||
     ! grep -q 'mcfi_clock_mux_no_reset u_proc_mux' "$build/mcfi_clocks_no_reset.sv"; then
    echo "FAIL clock mux: the bad input was not formed"
    exit 1
  fi
  sources=("$build/mcfi_clocks_no_reset.sv" "$root/rtl/mcfi_clock_mux.sv" "$build/mcfi_clock_mux_no_reset.sv"
    "$root/rtl/mcfi_clock_test_mux.sv" "$root/rtl/mcfi_reset_sync.sv" "$root/rtl/mcfi_sync2.sv")
  compile "$build/clock_mux_no_reset" || { echo "FAIL clock mux: compile"; exit 1; }
  vvp -n "$build/clock_mux_no_reset" +seed=1 +actions=${NO_RESET_ACTIONS:-1000} > "$build/no_reset_input.log" 2>&1
  if grep -q "^PASS" "$build/no_reset_input.log"; then
    echo "clock mux: the bad input passed"
    failed=$((failed + 1))
  else
    grep -m 3 "ERROR" "$build/no_reset_input.log"
    echo "clock mux: the bad input failed as expected"
  fi
fi

if [ $failed -ne 0 ]; then
  echo "FAIL clock mux switch simulation: $failed runs failed"
  exit 1
fi
echo "PASS clock mux switch simulation"
