#!/usr/bin/env bash
# Content stamp
set -euo pipefail

stamp="$1"
shift
mkdir -p "$(dirname "$stamp")"

# Hash the inputs
sums="$(sha256sum "$@")"

# Rewrite the stamp only when a hash differs
if [ ! -f "$stamp" ] || [ "$sums" != "$(cat "$stamp")" ]; then
  printf '%s\n' "$sums" > "$stamp"
  echo "stamp: inputs of ${stamp%.sha} changed"
fi
