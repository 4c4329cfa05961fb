#!/bin/sh
# One check's verdict line: checks/verdict.sh NAME LOG COMMAND...

name=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"

# Half an hour is far beyond any check, so a run that long has hung
timeout 1800 "$@" > "$log" 2>&1
status=$?
if [ $status -eq 124 ]; then
  echo "$name: FAIL: no verdict after 1800 s" >> "$log"
fi
verdict=$(grep -E "^$name: (PASS|FAIL)" "$log" | tail -1)
last=$(tail -1 "$log")

# Only an exit of 0 with "NAME: PASS" as the last line passes, so a crash
# or a missing verdict is a failure
if [ $status -eq 0 ] && [ -n "$verdict" ] && [ "$verdict" = "$last" ] && [ "${verdict#"$name: PASS"}" != "$verdict" ]; then
  echo "$verdict"
  exit 0
fi

grep -E '^  ' "$log" | tail -20
if [ -n "$verdict" ] && [ "${verdict#"$name: FAIL"}" != "$verdict" ]; then
  echo "$verdict"
else
  tail -5 "$log"
  echo "$name: FAIL: stopped with status $status and no verdict, see $log"
fi
exit 1
