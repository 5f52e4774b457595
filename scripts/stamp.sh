#!/bin/sh
# Rewrite a stamp file only when the content of its inputs changes, so make redoes a
# stage on new content and not on new dates.
set -e
out=$1
shift
mkdir -p "$(dirname "$out")"
sha256sum "$@" | sha256sum > "$out.new"
if cmp -s "$out.new" "$out"; then
    rm -f "$out.new"
else
    mv "$out.new" "$out"
fi
