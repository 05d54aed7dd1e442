#!/bin/sh
# coupling.sh LOG_FOLDER...
# The router's RSZ-9971 warns that switching neighbours could flip a net ahead
# of set or reset pins. Every stage log of a layout must be free of it.
logs=$(find "$@" -name '*.log' 2>/dev/null)
if [ -z "$logs" ]; then
  echo "FAIL coupling: cannot run: no stage log in $*"
  exit 2
fi
count=$(echo "$logs" | wc -l)
warned=$(grep -h 'RSZ-9971' $logs | sed 's/.*: \([^ ]*\) may move by \([0-9.]*\) of the supply.*/\1 (\2 of the supply)/' | sort -u)
if [ -n "$warned" ]; then
  echo "$warned" | sed 's/^/  /'
  echo "FAIL coupling: $(echo "$warned" | wc -l) set or reset nets warned of in $count logs"
  exit 1
fi
echo "PASS coupling: no set or reset net warned of in $count logs"
