#!/usr/bin/env bash
# ============================================================================
# stamp.sh  Redo a flow stage only when its inputs' content changes
# ============================================================================
#
# stamp.sh check WORK STAGE PREFIX FILE...  before the stage
# stamp.sh write WORK STAGE                 after the stage
#
# A checkout gives every source a new date, which would make the flow redo
# each stage. The stage's results are kept, and dated now, when the hash of
# its input files and of the settings in STAMP_VARS equals the one written
# after its last run; otherwise they are removed so that the stage runs.
set -euo pipefail

action=$1
work=$2
stage=$3
mkdir -p "$work/stamps"
stamp="$work/stamps/$stage.sha"
pending="$work/stamps/$stage.next"

if [ "$action" = write ]; then
  mv "$pending" "$stamp"
  exit 0
fi

prefix=$4
shift 4
hash=$( { for file in "$@"; do
            [ -f "$file" ] || { echo "stamp.sh: missing input $file" >&2; exit 1; }
            printf '%s\n' "$file"
            cat "$file"
          done
          for name in ${STAMP_VARS:-}; do
            printf '%s=%s\n' "$name" "${!name:-}"
          done
        } | sha256sum | cut -d' ' -f1 )
echo "$hash" > "$pending"

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  if [ "$prefix" = 1 ] && [ -d "$work/objects" ]; then
    find "$work/objects" -type f -exec touch {} +
  fi
  # The flow derives clock_period.txt from the SDC by date, and a new date
  # on the SDC alone made it synthesise again with the results kept
  if [ "$prefix" = 1 ] && [ -f "$work/results/clock_period.txt" ]; then
    touch "$work/results/clock_period.txt"
  fi
  find "$work/results" "$work/logs" "$work/reports" -maxdepth 1 -name "${prefix}_*" \
    -exec touch {} + 2>/dev/null || true
  echo "stamp.sh: $stage inputs unchanged, results kept"
else
  rm -f "$work"/results/${prefix}_* "$stamp"
  echo "stamp.sh: $stage inputs changed, stage will run"
fi
