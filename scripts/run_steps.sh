#!/bin/bash
# runs each make target given, keeps going after a failure, and ends with a count; a failed
# step whose name stands as a key in signoff/pending counts as open, not failed
passed=0
failed=0
open=0
failed_steps=""

for step in "$@"; do
  echo "=== $step"
  start=$(date +%s)
  name=${step%% *}
  if make --no-print-directory $step; then
    result=PASS
    passed=$((passed + 1))
  elif grep -q "^$name[[:space:]]" signoff/pending 2>/dev/null; then
    result="OPEN (listed in signoff/pending)"
    open=$((open + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
  fi
  echo "=== $step: $result in $(( $(date +%s) - start )) s"
done

if [ -n "$failed_steps" ]; then
  echo "failed:$failed_steps"
fi
echo "open: $open"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
