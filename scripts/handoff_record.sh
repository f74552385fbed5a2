#!/bin/sh
# Record of a hand-off step: commit, command and the files it made
set -eu

if [ $# -lt 3 ]; then
  echo "usage: $0 RECORD COMMAND FILE...: records the commit, the command and each file" >&2
  exit 2
fi
record=$1
command=$2
shift 2

# Name the commit, and mark a tree with changes
commit=$(git rev-parse HEAD)
if [ -n "$(git status --porcelain)" ]; then
  commit="$commit (dirty)"
fi

mkdir -p "$(dirname "$record")"
{
  printf 'commit %s\n' "$commit"
  printf 'command %s\n' "$command"
  for file in "$@"; do
    if [ ! -s "$file" ]; then
      echo "record: missing or empty $file" >&2
      exit 1
    fi
    printf 'file %s\n' "$file"
  done
} > "$record.tmp"
mv "$record.tmp" "$record"
echo "record: $record, $# files at $commit"
