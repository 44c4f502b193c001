#!/usr/bin/env bash
# Stage runner keyed by content
set -euo pipefail

# Arguments: NAME STAMP OUTPUTS... -- INPUTS... -- COMMAND...
name=$1
stamp=$2
shift 2
outputs=()
while [ "$1" != "--" ]; do outputs+=("$1"); shift; done
shift
inputs=()
while [ "$1" != "--" ]; do inputs+=("$1"); shift; done
shift

# Hash inputs and command line
for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "stage $name: input $input is missing" >&2
    exit 1
  fi
done
digest=$( { printf '%s\n' "$*"; sha256sum "${inputs[@]}" | cut -d' ' -f1; } | sha256sum | cut -d' ' -f1)

# Skip when the digest matches the stamp and every output is there
current=yes
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ] || current=no
for output in "${outputs[@]}"; do
  [ -e "$output" ] || current=no
done
if [ $current = yes ]; then
  echo "stage $name: up to date"
  exit 0
fi

# Run the stage
rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
echo "stage $name: running"
start=$(date +%s)
"$@"
for output in "${outputs[@]}"; do
  if [ ! -e "$output" ]; then
    echo "stage $name: output $output was not written" >&2
    exit 1
  fi
done
echo "$digest" > "$stamp"
echo "stage $name: done in $(( $(date +%s) - start )) s"
