#!/bin/bash
# Strip buffer equivalence check

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$(realpath -m "${BUILD:-$root/build/strip_equivalence}")
mkdir -p "$build"
failed=0

# Run each task; sby compares the result with the task's expected status
for task in equal reach stale_holding stale_index; do
  echo "strip equivalence: $task"
  start=$SECONDS
  if (cd "$here" && sby -f -d "$build/$task" strip_equivalence.sby "$task") > "$build/$task.log" 2>&1; then
    grep -E "summary: (successful|engine_0 .* returned|  (failed assertion|reached cover))|DONE" "$build/$task.log" \
      | sed 's/^SBY *[0-9:]* \[[^]]*\] /  /'
    echo "  $((SECONDS - start)) s"
  else
    tail -5 "$build/$task.log"
    echo "strip equivalence: $task did not give its expected status"
    failed=$((failed + 1))
  fi
done

if [ $failed -ne 0 ]; then
  echo "FAIL strip equivalence: $failed failed"
  exit 1
fi
echo "PASS strip equivalence"
