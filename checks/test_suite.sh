#!/usr/bin/env bash
# Landing test suite
#
# Targets named in TEST_PARALLEL start first, side by side in the background,
# each with an equal share of the cores; the other targets run in turn
# meanwhile. Every target keeps its own log, and the suite fails when any
# target fails or cannot be started.
set -u
cd "$(dirname "$0")/.."

mkdir -p build/test
passed=0
failed=0
failures=()

parallel=()
serial=()
for target in "$@"; do
  case " ${TEST_PARALLEL:-} " in
    *" $target "*) parallel+=("$target") ;;
    *) serial+=("$target") ;;
  esac
done

# Report one finished target from its status and log
report() {
  local target=$1 status=$2 seconds=$3 log=build/test/$1.log
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "--- $target passed in $seconds s"
    grep -E '^(PASS|FAIL|ERROR|SIGNOFF|Verdict|figures:)' "$log" | tail -n 12
  else
    failed=$((failed + 1))
    failures+=("$target")
    echo "--- $target FAILED in $seconds s; last lines of $log:"
    tail -n 30 "$log"
  fi
}

# Start the side-by-side targets, each with its share of the cores
declare -A pids
if [ "${#parallel[@]}" -gt 0 ]; then
  cores=$(( $(nproc) / ${#parallel[@]} ))
  [ "$cores" -ge 1 ] || cores=1
  for target in "${parallel[@]}"; do
    echo "=== $target (in the background, $cores cores)"
    rm -f "build/test/$target.status"
    (
      start=$(date +%s)
      make --no-print-directory "$target" SIGNOFF_CORES=$cores >"build/test/$target.log" 2>&1
      echo "$? $(( $(date +%s) - start ))" >"build/test/$target.status"
    ) &
    pids[$target]=$!
  done
fi

# Run the other targets in turn
for target in "${serial[@]}"; do
  echo "=== $target"
  start=$SECONDS
  make --no-print-directory "$target" >"build/test/$target.log" 2>&1
  report "$target" $? $((SECONDS - start))
done

# Collect the side-by-side targets
for target in "${parallel[@]}"; do
  wait "${pids[$target]}"
  # A target whose status line is missing did not finish: it fails
  if read -r status seconds <"build/test/$target.status" 2>/dev/null; then
    report "$target" "$status" "$seconds"
  else
    echo "no status from $target" >>"build/test/$target.log"
    report "$target" 1 "?"
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed targets: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq "$#" ]
