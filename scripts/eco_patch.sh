#!/usr/bin/env bash
# Write eco/bypass.patch from an edited copy of the release files
# Usage: scripts/eco_patch.sh EDITED_FOLDER
set -euo pipefail

cd "$(dirname "$0")/.."
edited=$(realpath "${1:?usage: scripts/eco_patch.sh EDITED_FOLDER}")
release=$(mktemp -d)
trap 'rm -rf "$release"' EXIT

# Compare the same folders that make copies
for folder in rtl model tb tests/cases tests/model; do
    mkdir -p "$release/a/$(dirname "$folder")" "$release/b/$(dirname "$folder")"
    cp -r "$folder" "$release/a/$folder"
    cp -r "$edited/$folder" "$release/b/$folder"
done
find "$release" -name __pycache__ -prune -exec rm -rf {} +

# diff exits 1 when the trees differ, which is the normal case here
cd "$release"
status=0
diff -ruN -x "*.hex" a b > patch.txt || status=$?
if [[ $status -gt 1 ]]; then
    echo "eco_patch: diff failed"
    exit 1
fi
if [[ ! -s patch.txt ]]; then
    echo "eco_patch: $edited holds no change"
    exit 1
fi
cd - > /dev/null
{
    echo "Release 1.2 and 1.3 changes of the RTL, model, bench and cases, applied by make to a copy of the release files."
    echo "Written by scripts/eco_patch.sh from an edited copy; edit that copy and run the script again."
    echo
    sed -e 's/^\(---\|+++\) \([ab]\)\/\([^\t]*\)\t.*/\1 \2\/\3/' "$release/patch.txt"
} > eco/bypass.patch
echo "eco_patch: eco/bypass.patch, $(grep -c '^+++ ' eco/bypass.patch) files"
