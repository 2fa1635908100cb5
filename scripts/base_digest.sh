#!/bin/sh
# ---------------------------------------------------------------------------
# base_digest.sh: files against their expected MD5 sums
# ---------------------------------------------------------------------------
#
# scripts/base_digest.sh FILE MD5 [FILE MD5 ..]
#
# Fails on a missing file or on any sum that differs.

status=0
while [ $# -ge 2 ]; do
  file=$1
  want=$2
  shift 2
  if [ ! -f "$file" ]; then
    echo "base-digest: $file is missing"
    status=1
    continue
  fi
  have=$(md5sum < "$file" | cut -d' ' -f1)
  if [ "$have" = "$want" ]; then
    echo "base-digest: $file $have as expected"
  else
    echo "base-digest: $file is $have, not $want"
    status=1
  fi
done
[ $# -eq 0 ] || { echo "base-digest: a file without its sum"; status=1; }
exit $status
