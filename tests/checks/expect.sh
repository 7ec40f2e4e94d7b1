#!/usr/bin/env bash
# A run counts only when its exit status and its message both match, so a
# crash or a missing tool never stands in for the expected failure.
set -u
if [ $# -lt 4 ] || { [ "$1" != pass ] && [ "$1" != fail ]; }; then
  echo "usage: expect.sh pass|fail LOG MESSAGE COMMAND..." >&2
  exit 2
fi
outcome=$1
log=$2
message=$3
shift 3
limit=${SELFTEST_TIME_LIMIT:-60}

mkdir -p "$(dirname "$log")"
timeout "$limit" "$@" > "$log" 2>&1
code=$?

if [ "$outcome" = fail ]; then
  good_exit=$([ "$code" -ne 0 ] && [ "$code" -ne 124 ] && echo yes)
else
  good_exit=$([ "$code" -eq 0 ] && echo yes)
fi
if [ "$good_exit" = yes ] && grep -qF -- "$message" "$log"; then
  printf '%-22s %s, exit %d: %s\n' "$(basename "$log" .log)" "$outcome" "$code" "$message"
  exit 0
fi

printf '%-22s expected to %s with "%s" but exited %d, see %s\n' \
  "$(basename "$log" .log)" "$outcome" "$message" "$code" "$log"
tail -n 5 "$log" | sed 's/^/    /'
exit 1
