#!/usr/bin/env bash
# Give every tracked file the time of the last commit that changed it
# A fresh checkout dates every file at the checkout, and the flow's makefile then takes every saved
# stage in build/ for stale. With commit times, a stage is redone only when a commit or an edit in
# the work tree changed one of its inputs after it was saved.
set -euo pipefail
cd "$(dirname "$0")/.."
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  echo "restore_mtimes: the work tree has changes; commit them first" >&2
  exit 1
fi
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
