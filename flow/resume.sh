#!/bin/bash
# Resume a build in a new checkout
#
# make decides by dates, and a new checkout is newer than every result in a
# build folder that outlived the old one. When the checkout holds exactly
# the files that the build was made from (build/source.manifest, written by
# the stack stage), this script dates the results after the checkout, in
# the order in which they were written, so that make goes on from the
# first stage that is missing. Any difference stops it.
set -euo pipefail

checkout=$(cd "${1:-.}" && pwd)
build="$checkout/build"
manifest="$build/source.manifest"

# Compare the checkout with the build's sources
if [ ! -f "$manifest" ]; then
  echo "resume: $manifest is missing, so the build's sources are unknown"
  exit 1
fi
current=$(mktemp)
git -C "$checkout" ls-files -s > "$current"
if ! cmp -s "$manifest" "$current"; then
  echo "resume: the checkout differs from the build's sources:"
  diff "$manifest" "$current" | grep '^[<>]' | awk '{print "  " $1 " " $NF}' | sort -u -k2 | head -40
  rm -f "$current"
  exit 1
fi
rm -f "$current"
if [ -n "$(git -C "$checkout" status --porcelain --untracked-files=no)" ]; then
  echo "resume: the checkout has uncommitted changes"
  exit 1
fi

# Date every result after the newest source, keeping the build's order
newest=$(git -C "$checkout" ls-files -z | (cd "$checkout" && xargs -0 stat -c %Y) | sort -n | tail -1)
count=0
while IFS= read -r line; do
  file=${line#* }
  count=$((count + 1))
  touch -h -d "@$((newest + 1 + count / 1000)).$(printf '%03d' $((count % 1000)))000000" "$file"
done < <(find -L "$build/" -type f -not -name source.manifest -printf '%T@ %p\n' | sort -n)
echo "resume: $count files dated after the checkout, in the order they were written"
