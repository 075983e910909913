#!/bin/sh
# ============================================================================
# stage_stamp.sh : content hash of a build stage's inputs
# ============================================================================
#
# stage_stamp.sh STAMP SETTINGS FILE...
#
# The stamp is rewritten only when the hash of the settings text and of the
# files' content differs from the one it holds, so make redoes a stage on a
# change of content and never on a date alone.

set -eu

stamp=$1
settings=$2
shift 2

for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stage_stamp.sh: missing input $file" >&2
    exit 1
  fi
done

hash=$( {
  printf '%s\n' "$settings"
  for file in "$@"; do
    printf '%s ' "$file"
    sha256sum < "$file"
  done
} | sha256sum | cut -d' ' -f1 )

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
printf '%s\n' "$hash" > "$stamp"
