#!/bin/sh
# Content stamp of a stage's inputs
set -eu

if [ $# -lt 2 ]; then
  echo "usage: $0 STAMP FILE... [-- SETTING...]: rewrites STAMP when an input changes" >&2
  exit 2
fi
stamp=$1
shift

# List each input with its hash
listing=$(
  files=1
  for item in "$@"; do
    if [ "$item" = "--" ]; then
      files=0
    elif [ $files = 1 ]; then
      if [ ! -f "$item" ]; then
        echo "stamp: missing input $item" >&2
        exit 1
      fi
      printf '%s  %s\n' "$(sha256sum < "$item" | cut -c1-64)" "$item"
    else
      printf 'setting  %s\n' "$item"
    fi
  done
)

# Rewrite the stamp on a change only
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$listing" ]; then
  echo "stamp: $stamp unchanged"
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
printf '%s\n' "$listing" > "$stamp.tmp"
mv "$stamp.tmp" "$stamp"
echo "stamp: $stamp renewed"
