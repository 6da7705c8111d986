#!/bin/sh
# RTL file list for synthesis

# Print the synthesizable files of a list as absolute paths. A relative path counts
# from the project root, else from the list's folder. The SRAM simulation models are
# left out, because synthesis keeps the macros as black boxes. Given a top module, the
# list ends at the file that declares it, since the list names each level's files ahead
# of the level above.
list=$1
top=$2
root=$(cd "$(dirname "$0")/.." && pwd)
base=$(cd "$(dirname "$list")" && pwd)
grep -v -e '^[[:space:]]*#' -e '^[[:space:]]*//' -e '^[[:space:]]*$' "$list" | while read -r file; do
  case "$file" in
    +*|-*) continue ;;
    /*) path=$file ;;
    *) if [ -f "$root/$file" ]; then path="$root/$file"; else path="$base/$file"; fi ;;
  esac
  if [ ! -f "$path" ]; then
    echo "rtl_files.sh: $file is listed in $list but missing" >&2
    exit 1
  fi
  if grep -q -E '^[[:space:]]*module[[:space:]]+fakeram' "$path"; then continue; fi
  echo "$path"
  if [ -n "$top" ] && grep -q -E "^[[:space:]]*module[[:space:]]+$top\\b" "$path"; then exit 0; fi
done
