#!/usr/bin/env bash
# Writes the SHA-256 of the named files into STAMP, touching STAMP only when that content changes, so make
# redoes a stage when its inputs change and not when a fresh checkout gives them new dates.
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sha256sum "$@" > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
