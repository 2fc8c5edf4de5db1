#!/usr/bin/env bash
# Writes the hash of the named files to STAMP, and leaves STAMP untouched when it is unchanged,
# so that make reruns a stage only when the content of its inputs changes.
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for file in "$@"; do
    [ -f "$file" ] || { echo "signature: missing input $file" >&2; exit 1; }
done
sha256sum "$@" > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
    rm "$stamp.new"
else
    mv "$stamp.new" "$stamp"
fi
