#!/usr/bin/env bash
# ---------------------------------------------------------------
# expect_failure.sh : a check on a planted fault must fail as stated
# ---------------------------------------------------------------

# expect_failure.sh LOG PATTERN... -- COMMAND...
#
# Runs COMMAND with its output in LOG. Passes when COMMAND exits with a
# non-zero status and LOG holds a line matching each PATTERN (grep -E);
# a zero status, or any pattern not found, fails, and so does a missing
# command.
set -u
log=$1
shift
patterns=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  patterns+=("$1")
  shift
done
if [ $# -lt 2 ] || [ ${#patterns[@]} -eq 0 ]; then
  echo "expect_failure: usage: LOG PATTERN... -- COMMAND..." >&2
  exit 2
fi
shift
mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
result=0
if [ $status -eq 0 ]; then
  echo "expect_failure: $log: the check passed on a planted fault"
  result=1
fi
for pattern in "${patterns[@]}"; do
  line=$(grep -E -m 1 -- "$pattern" "$log")
  if [ -n "$line" ]; then
    echo "  found: $line"
  else
    echo "expect_failure: $log: no line matches '$pattern'"
    result=1
  fi
done
if [ $result -eq 0 ]; then
  echo "expect_failure: $log: failed as planted (status $status)"
fi
exit $result
