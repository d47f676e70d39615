#!/usr/bin/env bash
# ============================================================================
# run_steps.sh
# Runs make targets in order and tallies them
# ============================================================================

# Every step runs even after a failure, so one run shows every miss, but for
# the step given with --stop-on, whose failure ends the run at once. The last
# line is the tally that CI reads.

stop_on=
if [ "$1" = "--stop-on" ]; then
  stop_on=$2
  shift 2
fi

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
  if [ "$verdict" = FAIL ] && [ "$step" = "$stop_on" ]; then
    echo "=== stopped after $step"
    break
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps:$failed_steps"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
