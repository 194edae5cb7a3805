#!/bin/sh
# runs each make target as one step, keeps going, and counts
passed=0
failed=0
for step in "$@"; do
  echo "=== $step"
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "=== $step failed"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
