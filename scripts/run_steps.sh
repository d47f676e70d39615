#!/usr/bin/env bash
# ============================================================================
# run_steps.sh
# Runs make targets in order and tallies them
# ============================================================================

# Every step runs even after a failure, so one run shows every miss. The last
# line is the tally that CI reads.

passed=0
failed=0
failed_steps=""

for target in "$@"; do
  start=$(date +%s)
  echo "=== step $target"
  if make --no-print-directory "$target"; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $target"
    verdict=FAIL
  fi
  echo "=== step $target: $verdict in $(( $(date +%s) - start )) s"
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps:$failed_steps"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
