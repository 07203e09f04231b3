#!/usr/bin/env bash
# Copy the release files to the ECO's source folder, apply eco/bypass.patch and write the cases again
# Usage: scripts/eco_src.sh FOLDER CASE...
set -euo pipefail

cd "$(dirname "$0")/.."
target=${1:?usage: scripts/eco_src.sh FOLDER CASE...}
shift
staging="$target.new"
rm -rf "$staging"
mkdir -p "$staging/tests"

# Copy the release files
cp -r rtl model tb "$staging/"
cp -r tests/cases tests/model "$staging/tests/"
find "$staging" -name __pycache__ -prune -exec rm -rf {} +

# Apply the change
echo "eco_src: applying eco/bypass.patch"
patch -p1 -s -d "$staging" --no-backup-if-mismatch < eco/bypass.patch

# Write the cases whose scenarios the change touches
if [[ $# -gt 0 ]]; then
    echo "eco_src: writing cases $*"
    (cd "$staging" && python3 tests/cases/gen_cases.py --folder tests/cases "$@")
fi

# Replace only files whose content changed, so that the stages after this one see the same files
mkdir -p "$target"
rsync -rc --delete "$staging/" "$target/"
rm -rf "$staging"
echo "eco_src: $target holds release 1.1 with eco/bypass.patch"
