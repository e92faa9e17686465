#!/usr/bin/env bash
# Release 1.0 rebuild check
#
# Compares the synthesized netlists, final netlists and final DEF files of both levels with the
# checksums of release 1.0 in runs/release-1.0.sha256, so that a change made for a later release
# is seen not to move the released layouts. A missing file or a differing one fails.
set -o pipefail
list=${1:-runs/release-1.0.sha256}
fail() { echo "release_check: $*"; echo "release_check: FAIL"; exit 1; }
[ -s "$list" ] || fail "$list is missing"
status=0
checked=0
while read -r sum path; do
  case "$sum" in ''|'#'*) continue ;; esac
  file=build/$path
  if [ ! -s "$file" ]; then
    echo "release_check: $file is missing"
    status=1
    continue
  fi
  built=$(sha256sum "$file" | cut -d' ' -f1)
  if [ "$built" = "$sum" ]; then
    echo "release_check: $file equals release 1.0"
  else
    echo "release_check: $file differs from release 1.0 ($built, release $sum)"
    status=1
  fi
  checked=$((checked + 1))
done < "$list"
[ "$checked" -gt 0 ] || fail "no checksum in $list"
[ "$status" -eq 0 ] || fail "the rebuilt layouts differ from release 1.0"
echo "release_check: PASS, $checked files"
