#!/bin/bash
# Content stamp of a stage's inputs: stamp.sh STAMP FILE...
set -euo pipefail

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

# The stamp is rewritten only when a checksum changes, so new file dates alone redo nothing
sums=$(md5sum "$@")
if [ ! -f "$stamp" ] || [ "$sums" != "$(cat "$stamp")" ]; then
    echo "$sums" > "$stamp"
fi
