#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 COMMIT PATCH [TREE]"
  exit 2
fi
commit=$1
patch_file=$(realpath "$2")
tree=$(realpath "${3:-.}")
root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
name=check-release-source

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# PATCHED SOURCE OF THE COMMIT
git -C "$root" archive "$commit" rtl model design.json | tar -x -C "$work" || \
  { echo "$name: FAIL cannot extract rtl/, model/ and design.json of $commit"; exit 1; }
patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet -d "$work" < "$patch_file" || \
  { echo "$name: FAIL $patch_file does not apply to $commit"; exit 1; }

status=0

# RTL AND MODEL
for folder in rtl model; do
  test -d "$tree/$folder" || { echo "$name: FAIL $tree/$folder is missing"; exit 1; }
  if ! diff -r -u -x __pycache__ "$work/$folder" "$tree/$folder"; then
    echo "$name: FAIL $folder/ differs from $commit with the patch applied"
    status=1
  fi
done

# DESIGN DESCRIPTION
# The patched copy read its new case from its build folder, and the source keeps it in tests/cases
jq -S '.bench.data |= map(select(startswith("build/") | not))
  | .bench.plusargs |= map(sub("^\\+test=.*/tests/cases/"; "+test="))' "$work/design.json" > "$work/expected.json"
jq -S . "$tree/design.json" > "$work/actual.json"
if ! diff -u "$work/expected.json" "$work/actual.json"; then
  echo "$name: FAIL design.json differs from $commit with the patch applied, beyond the case's path"
  status=1
fi

if [ $status -ne 0 ]; then
  exit 1
fi
rtl_count=$(find "$tree/rtl" -type f | wc -l)
model_count=$(find "$tree/model" -name __pycache__ -prune -o -type f -print | wc -l)
echo "$name: PASS rtl/ ($rtl_count files) and model/ ($model_count files) equal $commit with $(basename "$patch_file") applied; design.json differs only in the path of the irq_polarity case"
