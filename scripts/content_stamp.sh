#!/bin/sh
# Content stamp of a stage's inputs

set -eu

# Rewrite the stamp only when the text or a file's name or content changes, so that make
# redoes a stage on new content and not on the new dates of a fresh checkout.
# Arguments: STAMP TEXT FILE...
stamp=$1
text=$2
shift 2

sum=$( { printf '%s\n' "$text"; for file in "$@"; do printf '%s\n' "$file"; cat "$file"; done; } | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
    mkdir -p "$(dirname "$stamp")"
    echo "$sum" > "$stamp"
    echo "stamp: $(basename "$stamp" .sha) inputs changed"
fi
