#!/bin/sh
# Stage stamp
# Usage: stamp.sh STAMP SETTINGS FILE...

# Rewrite the stamp only when the settings or the inputs' contents change, so that make redoes a stage
# for a changed input and not for a newer date.
stamp=$1
settings=$2
shift 2

for file in "$@"; do
    [ -f "$file" ] || { echo "stamp: $file is missing" >&2; exit 1; }
done
hash=$( { printf '%s\n' "$settings"; sha256sum "$@"; } | sha256sum | cut -d ' ' -f 1 )
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"
echo "stamp: $stamp changed"
