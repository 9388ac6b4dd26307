#!/usr/bin/env bash
# The scan shift check on a copy of the netlist with two broken links, which must fail on exactly those chains
set -uo pipefail

usage() {
  echo "usage: scan_shift_fault.sh --netlist FILE --chains FILE --order FILE [--out DIR]" >&2
  exit 2
}

here="$(dirname "$(realpath "$0")")"
out=build/scan/shift_fault
while [[ $# -gt 0 ]]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --order) order=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) usage ;;
  esac
done
[[ -n ${netlist:-} && -n ${chains:-} && -n ${order:-} ]] || usage
mkdir -p "$out"

# Faults in the middle of chain 2 (one flop skipped) and of chain 7 (SCD open)
middle() { awk -v chain="$1" '$1 == chain { print int($3 / 2) }' "$chains"; }
skip=$(middle 2)
cut=$(middle 7)
[[ -n $skip && -n $cut ]] || { echo "scan_shift_fault: $chains has no chain 2 or 7"; exit 1; }
python3 "$here/scan_fault.py" --netlist "$netlist" --chains "$chains" --order "$order" \
  --skip 2 "$skip" --cut 7 "$cut" --output "$out/broken.v" || exit 1

"$here/scan_shift.sh" --netlist "$out/broken.v" --chains "$chains" --order "$order" --out "$out" \
  | tee "$out/check.log"
status=${PIPESTATUS[0]}

failed=$(grep -oE '^SCAN chain [0-9]+ length [0-9]+ FAIL' "$out/check.log" | awk '{print $3}' | tr '\n' ' ')
if [[ $status -ne 0 && $failed == "2 7 " ]] && grep -qx 'SCAN FAIL' "$out/check.log"; then
  echo "scan_shift_fault: PASS, the check failed on chains 2 and 7 only"
else
  echo "scan_shift_fault: FAIL, the check returned $status with failing chains '${failed% }'"
  exit 1
fi
