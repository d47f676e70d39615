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

# A step is a make target, or TARGET@LEVEL for a target of another level
for step in "$@"; do
  target=${step%@*}
  level=
  if [ "$target" != "$step" ]; then
    level="LEVEL=${step#*@}"
  fi
  start=$(date +%s)
  echo "=== step $step"
  if make --no-print-directory $level "$target"; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $step"
    verdict=FAIL
  fi
  echo "=== step $step: $verdict in $(( $(date +%s) - start )) s"
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps:$failed_steps"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
