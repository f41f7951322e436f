#!/usr/bin/env bash
# runs an own check; a failure passes only where signoff/pending lists the check's key
set -u
key=$1
shift
"$@"
status=$?
if [ "$status" -eq 0 ]; then
  if grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
    echo "$key: passed, but signoff/pending still lists it: remove the row"
    exit 1
  fi
  echo "$key: PASS"
  exit 0
fi
reason=$(grep "^$key[[:space:]]" signoff/pending 2>/dev/null | head -1 | sed "s/^$key[[:space:]]*//")
if [ -n "$reason" ]; then
  echo "$key: OPEN (exit $status), listed: $reason"
  exit 0
fi
echo "$key: FAIL (exit $status), not listed in signoff/pending"
exit 1
