#!/bin/sh
set -e
if [ $# -lt 1 ]; then
    echo "usage: stamp.sh STAMP [FILE..] < words" >&2
    exit 2
fi
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
{
    cat
    sha256sum -- "$@"
} > "$stamp.new"

# An unchanged stamp keeps its date, so that make redoes a stage only when its inputs' content changes.
if cmp -s "$stamp.new" "$stamp"; then
    rm -f "$stamp.new"
else
    mv "$stamp.new" "$stamp"
fi
