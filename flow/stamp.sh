#!/bin/sh
# Usage: stamp.sh STAMP FILE...
# Rewrites STAMP only when the content of the files (or STAMP_EXTRA) changed, so make reruns a
# stage on content and not on dates.
set -e
stamp=$1
shift
digest=$({ sha256sum "$@"; printf '%s\n' "${STAMP_EXTRA:-}"; } | sha256sum | cut -d ' ' -f 1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$digest" > "$stamp"
fi
