#!/bin/sh
# Content stamp

# Write the stamp only when the names or contents of the inputs change, so that make reruns a stage for content, not dates
set -eu
stamp=$1
shift
for input in "$@"; do
  if [ ! -f "$input" ]; then
    echo "stamp: missing input $input" >&2
    exit 1
  fi
done
hash=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "stamp: $stamp unchanged"
else
  mkdir -p "$(dirname "$stamp")"
  echo "$hash" > "$stamp"
  echo "stamp: $stamp updated"
fi
