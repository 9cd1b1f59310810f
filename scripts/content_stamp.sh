#!/usr/bin/env bash
# ----------------------------------------------------------------------
# content_stamp.sh : rewrite a stamp only when its inputs' content changes
# ----------------------------------------------------------------------
# Usage: content_stamp.sh STAMP [NAME=VALUE ...] [--] FILE ...
# A stage depends on its stamp, never on the source files' dates, so a
# fresh checkout with new dates does not redo a stage whose inputs are equal.
set -euo pipefail

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new=$(mktemp)
trap 'rm -f "$new"' EXIT

for item in "$@"; do
  if [ "$item" = "--" ]; then
    continue
  elif [ -f "$item" ]; then
    printf '%s  %s\n' "$(sha256sum < "$item" | cut -d' ' -f1)" "$item" >> "$new"
  elif [[ "$item" == *=* ]]; then
    printf 'setting  %s\n' "$item" >> "$new"
  else
    echo "content_stamp: missing input $item" >&2
    exit 1
  fi
done

if [ -f "$stamp" ] && cmp -s "$new" "$stamp"; then
  exit 0
fi
cp "$new" "$stamp"
