#!/bin/sh
# Stage input hash

# Hash each file by content and every other argument as text, and rewrite
# the key only when the hash changes, so make reruns a stage only then.
key=$1
shift
mkdir -p "$(dirname "$key")"
hash=$(for item in "$@"; do
    if [ -f "$item" ]; then
        sha256sum "$item"
    else
        echo "$item"
    fi
done | sha256sum | cut -d' ' -f1)
if [ -f "$key" ] && [ "$(cat "$key")" = "$hash" ]; then
    exit 0
fi
echo "$hash" > "$key"
echo "Stage inputs changed: $(basename "$key" .key)"
