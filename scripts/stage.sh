#!/usr/bin/env bash
# stage.sh STAMP OUTPUT INPUT... -- COMMAND...
# The stage is kept while OUTPUT exists and the checksum of its inputs' content and of the
# command line equals the one in STAMP.
set -euo pipefail

stamp=$1
output=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
shift

sum=$(
    for input in "${inputs[@]}"; do
        if [ -d "$input" ]; then
            find "$input" -type f -print0 | sort -z | xargs -0 -r sha256sum
        else
            sha256sum "$input"
        fi
    done
    echo "$*"
)
sum=$(echo "$sum" | sha256sum | cut -d' ' -f1)

name=$(basename "$stamp" .sum)
if [ -f "$stamp" ] && [ -e "$output" ] && [ "$(cat "$stamp")" = "$sum" ]; then
    echo "stage $name: inputs unchanged, kept"
    exit 0
fi

rm -f "$stamp"
echo "stage $name: running"
"$@"
if [ ! -e "$output" ]; then
    echo "stage $name: $output was not written" >&2
    exit 1
fi
mkdir -p "$(dirname "$stamp")"
echo "$sum" > "$stamp"
