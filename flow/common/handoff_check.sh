#!/usr/bin/env bash
# ============================================================================
# handoff_check.sh               Every hand-off file present and filled
# ============================================================================

missing=0
for file in "$@"; do
  if [ ! -s "$file" ]; then
    echo "handoff: $file is missing or empty" >&2
    missing=$((missing + 1))
  fi
done

if [ "$missing" -gt 0 ]; then
  echo "handoff: $missing of $# files missing or empty" >&2
  exit 1
fi
echo "handoff: all $# files present"
