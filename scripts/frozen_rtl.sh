#!/usr/bin/env bash
# The frozen RTL of the routed base: a copy of rtl/ with each of revision B's patches applied
# in reverse, newest first. A patch that no longer applies stops it before the copy is used.
# Usage: scripts/frozen_rtl.sh OUT_DIR PATCH...      writes OUT_DIR/rtl
#        scripts/frozen_rtl.sh --hash PATCH...       prints the hash of the frozen RTL's files
set -euo pipefail

if [ "$1" = "--hash" ]; then
    shift
    out=$(mktemp -d)
    trap 'rm -rf "$out"' EXIT
    "$0" "$out" "$@" > /dev/null
    # every file of the copy, in name order, so that the hash follows content alone
    (cd "$out" && find rtl -type f | LC_ALL=C sort | xargs cat) | sha256sum | cut -c1-16
    exit 0
fi

out=$1
shift
rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$out/rtl"
for patch in "$@"; do
    if ! patch -R -p1 -s -f --dry-run -d "$out" < "$patch" > "$out/patch.log" 2>&1; then
        cat "$out/patch.log"
        echo "FAIL: $patch no longer applies in reverse, so the frozen RTL of the routed base can't be rebuilt"
        exit 1
    fi
    patch -R -p1 -s -f -d "$out" < "$patch"
done
rm -f "$out/patch.log"
