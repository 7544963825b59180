#!/usr/bin/env bash
# Writes the signature of a stage's settings and inputs to $1, only when it
# has changed, so that make redoes the stage on a change of content, not of
# date. $2 holds the settings and is removed; the rest are the inputs.
set -eu -o pipefail
signature=$1
settings=$2
shift 2
new=$( { cat "$settings"; for input in "$@"; do printf '%s ' "$input"; sha256sum < "$input"; done; } \
  | sha256sum | cut -d' ' -f1 )
rm -f "$settings"
if [ ! -f "$signature" ] || [ "$(cat "$signature")" != "$new" ]; then
  echo "$new" > "$signature"
fi
