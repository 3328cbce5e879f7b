#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# stage_key.sh    Content key of a flow stage's inputs
# ------------------------------------------------------------------------------
# stage_key.sh KEY [NAME=VALUE ...] -- FILE ...
# KEY is rewritten only when the hash of the values and the files' contents
# changes, so make reruns a stage on a change of content and never on a date.
set -euo pipefail

key="$1"
shift
values=()
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
  values+=("$1")
  shift
done
[ "${1:-}" = "--" ] && shift

mkdir -p "$(dirname "$key")"
new="$key.new"
{
  printf '%s\n' "${values[@]}"
  for file in "$@"; do
    [ -f "$file" ] || { echo "stage_key: $file is missing" >&2; exit 1; }
    printf '%s  %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file"
  done
} > "$new"

if cmp -s "$new" "$key"; then
  rm -f "$new"
else
  mv "$new" "$key"
fi
