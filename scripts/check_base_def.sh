#!/usr/bin/env bash
# The routed base rebuilt from the frozen RTL against the hash of release 1.1's base DEF
# Usage: scripts/check_base_def.sh DEF HASH_FILE
set -euo pipefail

def=$1
expected=$(awk '$1 !~ /^#/ && NF {print $1; exit}' "$2")
if [ -z "$expected" ]; then
    echo "FAIL: $2 holds no hash"
    exit 1
fi

# The date line is the only one that may differ.
actual=$(grep -v '^DATE ' "$def" | sha256sum | cut -d' ' -f1)
echo "base DEF without its date line: sha256 $actual"
if [ "$actual" != "$expected" ]; then
    echo "FAIL: the base DEF differs from release 1.1's, sha256 $expected"
    exit 1
fi
