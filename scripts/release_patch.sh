#!/usr/bin/env bash
# Writes the patch that takes one release's sources to the next's, in the form that
# eco/release_*/ keeps and the build reverses:
#   scripts/release_patch.sh OLD_FOLDER NEW_FOLDER PART... > eco/release_X_Y/NAME.patch
# A part is a folder or file under both roots, such as rtl or model/top.py; one that only the
# new release has is written as added.
set -euo pipefail
old=$1
new=$2
shift 2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
for part in "$@"; do
  for side in a b; do
    if [ "$side" = a ]; then root=$old; else root=$new; fi
    if [ -e "$root/$part" ]; then
      mkdir -p "$work/$side/$(dirname "$part")"
      cp -r "$root/$part" "$work/$side/$part"
    fi
  done
done
mkdir -p "$work/a" "$work/b"
cd "$work"
status=0
diff -ruN -x __pycache__ a b > patch || status=$?
if [ "$status" -gt 1 ]; then
  echo "release_patch: diff failed" >&2
  exit 1
fi
if [ ! -s patch ]; then
  echo "release_patch: the two releases do not differ in $*" >&2
  exit 1
fi
sed -E 's#^(---|\+\+\+) ([ab]/[^\t]*)\t.*$#\1 \2#' patch
