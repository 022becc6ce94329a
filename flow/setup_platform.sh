#!/usr/bin/env bash
# ============================================================================
# setup_platform.sh : ASAP7 run-time platform without the withdrawn memory
# ============================================================================
set -euo pipefail

source_dir=$(realpath "${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7")
target_dir=$(realpath -m "${1:?usage: setup_platform.sh TARGET_DIR}")
withdrawn=fakeram_256x128

if [ ! -f "$source_dir/config.mk" ]; then
  echo "setup_platform: no ASAP7 platform at $source_dir" >&2
  exit 1
fi

# The kit itself is never written
if [ "$(basename "$target_dir")" != asap7 ]; then
  echo "setup_platform: target $target_dir must end in asap7" >&2
  exit 1
fi
case "$target_dir/" in
  "$source_dir"/*)
    echo "setup_platform: target $target_dir lies inside the kit" >&2
    exit 1
    ;;
esac

# Fresh tree
rm -rf "$target_dir"
mkdir -p "$target_dir"
cd "$source_dir"
find . -type d -print0 | (cd "$target_dir" && xargs -0 mkdir -p)

# Link, filter or drop each file
dropped=0
filtered=0
linked=0
while IFS= read -r -d '' path; do
  relative=${path#./}
  if [[ $(basename "$relative") == *"$withdrawn"* ]]; then
    dropped=$((dropped + 1))
  elif grep -I -q -- "$withdrawn" "$relative"; then
    grep -v -- "$withdrawn" "$relative" > "$target_dir/$relative"
    filtered=$((filtered + 1))
  else
    ln -s "$source_dir/$relative" "$target_dir/$relative"
    linked=$((linked + 1))
  fi
done < <(find . \( -type f -o -type l \) -print0)

# Compressed views are searched unpacked
for archive in "$target_dir"/lib/NLDM/*.gz; do
  if zgrep -q -- "$withdrawn" "$archive"; then
    echo "setup_platform: $withdrawn inside $archive" >&2
    exit 1
  fi
done

# Nothing left may name it
if grep -R -l -a -- "$withdrawn" "$target_dir"; then
  echo "setup_platform: $withdrawn still named in the files above" >&2
  exit 1
fi

echo "setup_platform: $target_dir ($linked linked, $filtered filtered, $dropped dropped)"
