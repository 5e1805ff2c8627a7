#!/usr/bin/env bash
# ==============================================================================
# simulate.sh : one four-state poppy run of a testbench
# ==============================================================================

set -euo pipefail

if [[ $# -lt 5 ]]; then
  echo "usage: $0 LOG TOP DEFINES PLUSARGS FILE..." >&2
  exit 2
fi

log=$1
top=$2
defines=$3
plusargs=$4
shift 4

define_options=()
for define in $defines; do
  define_options+=(-D "$define")
done

mkdir -p "$(dirname "$log")"
poppy sim "${define_options[@]}" "$@" --top "$top" --seed 1 $plusargs > "$log" 2>&1
