#!/usr/bin/env bash
set -euo pipefail

if [ "$#" -ne 2 ]; then
  echo "usage: eco/apply.sh PATCH DEST" >&2
  exit 2
fi

patch_file=$(realpath -e "$1")
dest=$(realpath -m "$2")
root=$(cd "$(dirname "$0")/.." && pwd)

# the copy must start empty, so that nothing stale is left beside the patched files
if [ -e "$dest" ] && [ -n "$(ls -A "$dest")" ]; then
  echo "apply.sh: $dest is not empty" >&2
  exit 1
fi
mkdir -p "$dest"

cd "$root"
git ls-files -z --deduplicate | xargs -0 cp --parents --no-dereference -t "$dest"

# fuzz 0 turns any hunk that would need fuzz into a rejected one
patch -d "$dest" -p1 --no-backup-if-mismatch --fuzz=0 --forward --batch -i "$patch_file"
