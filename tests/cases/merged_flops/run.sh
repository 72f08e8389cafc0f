#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

work=build/merged_flops
rm -rf "$work"
status=0

synthesize() {
  local folder=$1 define=$2
  mkdir -p "$folder"
  yosys -q -l "$folder/flops.log" -p "
    read_slang -D $define tests/cases/merged_flops/merged_flops.sv --top merged_flops_top
    select t:\$*dff* t:\$mem*
    write_json -selected $folder/registers.json
    select -clear
    synth_ecp5 -top merged_flops_top -run begin:map_luts
    select t:TRELLIS_FF w:*
    write_json -selected $folder/flops.json
    select -clear
    synth_ecp5 -top merged_flops_top -json $folder/vpu.json -run map_luts:
  " >&2
}

expect() {
  local name=$1 define=$2 outcome=$3 result=pass
  synthesize "$work/$name" "$define"
  python3 flow/check_crossings.py --merges-only "$work/$name/vpu.json" --report "$work/$name/crossings.md" \
    > "$work/$name/check.log" 2>&1 || result=fail
  # A failure counts only when the check names the merged flop
  if [ $result = fail ] && ! grep -q "^check_crossings: merged flop with" "$work/$name/check.log"; then
    result=error
  fi
  echo "merged_flops $name: $result ($(head -1 "$work/$name/check.log"))"
  [ "$result" = "$outcome" ] || status=1
}

# CASES
# Equal marks pass, and a different mark or none fails
expect same_mark SECOND_SAME pass
expect other_mark SECOND_PAYLOAD fail
expect no_mark SECOND_PLAIN fail

# Without the flop listing no merge can be seen
rm "$work/same_mark/flops.json"
result=pass
python3 flow/check_crossings.py --merges-only "$work/same_mark/vpu.json" --report "$work/same_mark/crossings.md" \
  > "$work/same_mark/check.log" 2>&1 || result=fail
echo "merged_flops no_listing: $result ($(tail -1 "$work/same_mark/check.log"))"
[ $result = fail ] && grep -q "flops.json not found" "$work/same_mark/check.log" || status=1
exit $status
