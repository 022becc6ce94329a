#!/bin/sh
# ============================================================================
# content_stamp.sh : rewrite a stamp only when its inputs' content changes
# ============================================================================

# Usage: content_stamp.sh STAMP FILE...
# A flow stage depends on its stamp, so it reruns when an input's content
# changes and not when a fresh checkout gives every file a new date.
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for file in "$@"; do
  [ -f "$file" ] || { echo "content_stamp: missing $file" >&2; exit 1; }
done
new=$(sha256sum "$@")
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  printf '%s\n' "$new" > "$stamp"
fi
