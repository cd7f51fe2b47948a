#!/usr/bin/env bash
# Stage input stamp
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: stamp.sh STAMP [-s SETTING]... FILE..." >&2
  exit 2
fi

stamp=$1
shift

# Hash settings and files in order
digest=$(
  while [ $# -gt 0 ]; do
    if [ "$1" = "-s" ]; then
      printf 'setting %s\n' "$2"
      shift 2
      continue
    fi
    if [ ! -f "$1" ]; then
      echo "stamp.sh: missing input $1" >&2
      exit 1
    fi
    printf '%s  %s\n' "$(sha256sum < "$1" | cut -d' ' -f1)" "$1"
    shift
  done
)

# Rewrite only on a change of content, so that make sees no new date after a
# plain touch or a rerun that gave the same files.
mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "stamp: $stamp unchanged"
  exit 0
fi
printf '%s\n' "$digest" > "$stamp.tmp"
mv "$stamp.tmp" "$stamp"
echo "stamp: $stamp updated"
