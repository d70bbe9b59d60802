#!/bin/bash
# Mutant equivalence proofs

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$(realpath -m "${BUILD:-$root/build/mutant_proofs}")
mkdir -p "$build"
failed=0

# Check that the top still ties the chain ends, which the scan-out proof assumes
if ! grep -q "\.chain_end (8'd0)" "$root/rtl/mcfi.sv"; then
  echo "mutant proofs: rtl/mcfi.sv no longer ties chain_end to 0"
  failed=$((failed + 1))
fi

# Run each task; sby compares the result with the task's expected status
for job in "scan_out tied" "scan_out stitched" "row_filled functional" "row_filled scan_bypass" \
  "strip_read scan" "strip_read scan_mutant"; do
  set -- $job
  echo "mutant proofs: $1 $2"
  if (cd "$here" && sby -f -d "$build/$1_$2" "$1.sby" "$2") > "$build/$1_$2.log" 2>&1; then
    grep -E "summary: (successful|engine_0 .* returned)|DONE" "$build/$1_$2.log" | sed 's/^SBY [0-9:]* \[[^]]*\] /  /'
  else
    tail -5 "$build/$1_$2.log"
    echo "mutant proofs: $1 $2 did not give its expected status"
    failed=$((failed + 1))
  fi
done

if [ $failed -ne 0 ]; then
  echo "FAIL mutant proofs: $failed failed"
  exit 1
fi
echo "PASS mutant proofs"
