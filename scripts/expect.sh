#!/bin/sh
# expect pass|fail|error COMMAND...
want=$1
shift
output=$("$@" 2>&1)
status=$?
verdict=$(printf '%s\n' "$output" | grep -E 'PASS|FAIL' | tail -1)
got=pass
if [ $status -ne 0 ]; then
  got=fail
  if printf '%s\n' "$output" | grep -q 'cannot run'; then
    got=error
  fi
fi
if [ "$got" = "$want" ] && [ -n "$verdict" ]; then
  echo "ok, $want: $verdict"
  exit 0
fi
printf '%s\n' "$output" | tail -15
echo "selftest: expected $want, got $got (exit $status) from: $*"
exit 1
