#!/bin/bash
# runs each make target given, keeps going after a failure, and ends with a count
passed=0
failed=0
failed_steps=""

for step in "$@"; do
  echo "=== $step"
  start=$(date +%s)
  if make --no-print-directory $step; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failed_steps="$failed_steps $step"
  fi
  echo "=== $step: $result in $(( $(date +%s) - start )) s"
done

if [ -n "$failed_steps" ]; then
  echo "failed:$failed_steps"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
