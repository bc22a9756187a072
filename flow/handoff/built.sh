#!/bin/sh
set -e
folder=$1
revision=$2

commit=$(git rev-parse HEAD)
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  commit="$commit with uncommitted changes"
fi
echo "revision $revision"
echo "commit $commit"
echo
echo "file bytes sha256"
for file in mykonos_sfb.gds mykonos_sfb.v mykonos_sfb_SS.spef mykonos_sfb_TT.spef mykonos_sfb_FF.spef; do
  if [ ! -s "$folder/$file" ]; then
    echo "built.sh: $folder/$file is missing or empty" >&2
    exit 1
  fi
  echo "$file $(stat -c %s "$folder/$file") $(sha256sum < "$folder/$file" | cut -d ' ' -f 1)"
done
