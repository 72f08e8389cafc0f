#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."
source flow/common.sh

pnr=${1:?usage: pack.sh pnr-folder}
[ "$(cat "$pnr/status")" = 0 ] || { echo "pack: $pnr did not meet timing, see its pnr.log" >&2; exit 1; }
key=$(content_key flow/pack.sh "$pnr/vpu.config" -- "$(ecppack --help 2>&1 | head -1)")
out=build/pack/$key

if [ ! -f "$out/vpu.bit" ]; then
  tmp=$out.tmp.$$
  trap 'rm -rf "$tmp"' EXIT
  mkdir -p "$tmp"
  ecppack --compress --input "$pnr/vpu.config" --bit "$tmp/vpu.bit"

  # A parallel run of the same key may have finished first.
  mv -T "$tmp" "$out" 2>/dev/null || rm -rf "$tmp"
fi

echo "$out"
