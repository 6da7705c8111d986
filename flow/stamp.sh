#!/bin/sh
# Content stamp of a stage's inputs

# Rewrite the stamp only when the hashes of the inputs change, so that a fresh
# checkout with new file dates redoes nothing.
stamp=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$(dirname "$stamp")"
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp.sh: input $file is missing" >&2
    exit 1
  fi
done
printf '%s\n' "$@" | sort -u | xargs sha256sum | sed "s|  $root/|  |" > "$stamp.new" || exit 1
if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
  echo "Inputs of $stamp changed"
fi
