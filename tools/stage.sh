#!/bin/sh
# stage.sh STAMP OUTPUT INPUT.. -- COMMAND
# A fresh checkout gives every file a new date, so a stage is judged by the
# checksum of its inputs against the one of its last good run.
stamp=$1
output=$2
shift 2
inputs=""
while [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
shift
# a second make of the same stage waits here, then finds it done
mkdir -p "$(dirname "$stamp")"
exec 9>"$stamp.lock"
flock 9
sum=$(cat $inputs | md5sum | cut -c1-32) || exit 1
if [ -f "$output" ] && [ "$sum" = "$(cat "$stamp" 2>/dev/null)" ]; then
  echo "$(basename "$stamp"): inputs unchanged"
  exit 0
fi
rm -f "$stamp"
sh -c "$*" || exit 1
echo "$sum" > "$stamp"
