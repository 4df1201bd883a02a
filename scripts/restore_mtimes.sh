#!/usr/bin/env bash
# File times from the last commit
set -euo pipefail
cd "$(dirname "$0")/.."

# Refuse a work tree with changes
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  echo "restore_mtimes: the work tree has changes; commit them first" >&2
  exit 1
fi

# Date each file by the newest commit that changed it
declare -A seen=()
count=0
when=
while IFS= read -r line; do
  if [[ $line == @* ]]; then
    when=${line#@}
  elif [ -n "$line" ] && [ -z "${seen[$line]:-}" ]; then
    seen[$line]=1
    if [ -f "$line" ] && [ ! -L "$line" ]; then
      touch -m -d "@$when" "$line"
      count=$((count + 1))
    fi
  fi
done < <(git log --format=@%ct --name-only --no-renames HEAD)
echo "restore_mtimes: $count files dated by their last commit"
