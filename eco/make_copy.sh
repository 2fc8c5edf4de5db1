#!/usr/bin/env bash
# Patched copy of the frozen design's sources for an ECO:
#     eco/make_copy.sh COPY_FOLDER DESIGN_LIST PATCH...
# Copies rtl/, constraints/, tb/ and design.json into COPY_FOLDER, applies each patch there with
# patch -p1, and stops if one does not apply exactly (no fuzz, no offset, no reversed or skipped
# hunk). Then writes DESIGN_LIST, the copy's design list with paths from the project's root.
set -euo pipefail
copy=${1:?usage: make_copy.sh COPY_FOLDER DESIGN_LIST PATCH...}
list=${2:?usage: make_copy.sh COPY_FOLDER DESIGN_LIST PATCH...}
shift 2
[ $# -gt 0 ] || { echo "make_copy: no patch given" >&2; exit 1; }

rm -rf "$copy"
mkdir -p "$copy"
cp -r rtl constraints tb design.json "$copy/"
for patch in "$@"; do
    [ -f "$patch" ] || { echo "make_copy: no patch $patch" >&2; exit 1; }
    if ! output=$(patch -p1 -d "$copy" --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- <"$patch" 2>&1); then
        echo "$output"
        echo "make_copy: $patch does not apply to release 1.1's files" >&2
        exit 1
    fi
    echo "$output"
    if grep -q -i -E "offset|fuzz|reversed|ignor|skipp" <<<"$output"; then
        echo "make_copy: $patch applies only with an offset or with hunks left out" >&2
        exit 1
    fi
done
python3 eco/design_list.py "$copy" "$list"
