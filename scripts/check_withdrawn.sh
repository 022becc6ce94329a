#!/usr/bin/env bash
# ============================================================================
# check_withdrawn.sh : fail where the withdrawn memory is still named
# ============================================================================
set -uo pipefail

withdrawn=fakeram_256x128

if [ $# -eq 0 ]; then
  echo "usage: check_withdrawn.sh FOLDER_OR_FILE..." >&2
  exit 2
fi

# Netlists, layouts, libraries, lists and databases
patterns=(
  '*.v' '*.sv' '*.vg' '*.blif' '*.rtlil' '*.json'
  '*.def' '*.def.gz' '*.lef' '*.tlef'
  '*.lib' '*.lib.gz' '*.lyt' '*.cfg' '*.mk' '*.tcl' '*.sh'
  '*.gds' '*.gds.gz' '*.oas'
  '*.odb' '*.db'
)
name_filter=()
for pattern in "${patterns[@]}"; do
  name_filter+=(-o -name "$pattern")
done
name_filter=("${name_filter[@]:1}")

file_list=$(mktemp)
trap 'rm -f "$file_list"' EXIT

named=0
unreadable=0
checked=0

for root in "$@"; do
  if [ ! -r "$root" ]; then
    echo "check_withdrawn: cannot read $root"
    unreadable=$((unreadable + 1))
    continue
  fi

  # Dangling links count as unreadable
  while IFS= read -r -d '' link; do
    echo "check_withdrawn: cannot read $link (dangling link)"
    unreadable=$((unreadable + 1))
  done < <(find -L "$root" -type l \( "${name_filter[@]}" \) -print0)

  if ! find -L "$root" -type f \( "${name_filter[@]}" \) -print0 > "$file_list"; then
    echo "check_withdrawn: cannot list $root"
    unreadable=$((unreadable + 1))
    continue
  fi

  while IFS= read -r -d '' file; do
    checked=$((checked + 1))
    case "$file" in
      *.gz) zgrep -q -a -F -- "$withdrawn" "$file" ;;
      *)    grep  -q -a -F -- "$withdrawn" "$file" ;;
    esac
    status=$?
    if [ $status -eq 0 ]; then
      echo "check_withdrawn: $withdrawn named in $file"
      named=$((named + 1))
    elif [ $status -ne 1 ]; then
      echo "check_withdrawn: cannot read $file"
      unreadable=$((unreadable + 1))
    fi
  done < "$file_list"
done

if [ $checked -eq 0 ]; then
  echo "check_withdrawn: nothing to check in $*"
  exit 1
fi

echo "check_withdrawn: $checked files checked, $named naming $withdrawn, $unreadable unreadable"
if [ $named -ne 0 ] || [ $unreadable -ne 0 ]; then
  exit 1
fi
