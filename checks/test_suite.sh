#!/usr/bin/env bash
# Landing test suite
set -u
cd "$(dirname "$0")/.."

mkdir -p build/test
passed=0
failed=0
failures=()

# Run each make target in turn and keep its log
for target in "$@"; do
  log=build/test/$target.log
  echo "=== $target"
  start=$SECONDS
  if make --no-print-directory "$target" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $target passed in $((SECONDS - start)) s"
    grep -E '^(PASS|FAIL|ERROR|SIGNOFF|Verdict|figures:)' "$log" | tail -n 12
  else
    failed=$((failed + 1))
    failures+=("$target")
    echo "--- $target FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -n 30 "$log"
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed targets: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
