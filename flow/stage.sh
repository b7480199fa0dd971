#!/bin/sh
# Runs a stage's command only when the content of its inputs differs from that of its last successful run.
# Usage: flow/stage.sh OUTPUT "INPUT FILES" COMMAND...
set -e
output=$1
inputs=$2
shift 2

digest=$(sha256sum $inputs | sha256sum | cut -d ' ' -f 1)
stamp=$output.sha256
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "$output is up to date"
    exit 0
fi

rm -f "$stamp"
"$@"
test -f "$output"
echo "$digest" > "$stamp"
