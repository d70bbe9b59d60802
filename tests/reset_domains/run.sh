#!/bin/bash
# Reset domain check

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD:-$root/build/reset_domains}
lib=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

# Elaborate the RTL flat, with the kit cells and macros as black boxes
mapfile -t design < <(cd "$root" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
design=("${design[@]/#/$root/}")
echo "reset domains: elaborating ${#design[@]} files"
yosys -q -l "$build/yosys.log" -p "
  read_liberty -lib $lib/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -lib $lib/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $lib/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
  read_slang --top mcfi --single-unit --ignore-timing --ignore-assertions ${design[*]}
  hierarchy -top mcfi
  proc
  flatten
  opt_clean
  write_json $build/mcfi.json" > /dev/null
if [ $? -ne 0 ]; then
  echo "FAIL reset domains: elaboration, log in $build/yosys.log"
  exit 1
fi

# Check the flat design, then a copy with one cross-domain reset asserted at once, which must fail
python3 "$here/check_reset_domains.py" "$build/mcfi.json"
status=$?

echo "reset domains: bad input with fab_proc_rst_n asserted directly by proc_rst_n, must fail"
python3 "$here/check_reset_domains.py" --inject "$build/mcfi.json" > "$build/bad_input.log" 2>&1
if [ $? -eq 0 ]; then
  echo "reset domains: the bad input passed"
  status=1
else
  grep -m 3 " load from " "$build/bad_input.log"
  echo "reset domains: the bad input failed as expected"
fi

if [ $status -ne 0 ]; then
  echo "FAIL reset domains"
  exit 1
fi
echo "PASS reset domains"
