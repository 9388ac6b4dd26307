#!/usr/bin/env bash
# Scan shift simulation of a netlist through every chain of its chains report, in Icarus
set -uo pipefail

usage() {
  echo "usage: scan_shift.sh --netlist FILE --chains FILE --order FILE [--out DIR] [--extra N] [--seed N]" >&2
  exit 2
}

here="$(dirname "$(realpath "$0")")"
out=build/scan/shift
generator_args=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --order) order=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --extra | --seed) generator_args+=("$1" "$2"); shift 2 ;;
    *) usage ;;
  esac
done
[[ -n ${netlist:-} && -n ${chains:-} && -n ${order:-} ]] || usage

fail() {
  echo "scan_shift: $1"
  echo "SCAN FAIL"
  exit 1
}

for file in "$netlist" "$chains" "$order"; do
  [[ -s $file ]] || fail "$file is missing or empty"
done
mkdir -p "$out"

# Cell and SRAM models
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
[[ -s $cells/sky130_fd_sc_hd.v && -s $cells/primitives.v && -s $sram ]] || fail "kit models not found under $PDK_ROOT"

# The SRAM model reads mem before declaring it, which Icarus rejects, so a copy declares it with
# the ports
sed -e '/^ *reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
    -e '/^ *output \[DATA_WIDTH-1:0\] dout1;/a\  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
    "$sram" > "$out/sram.v"
[[ $(grep -c 'mem \[0:RAM_DEPTH-1\]' "$out/sram.v") -eq 1 ]] || fail "SRAM model no longer has the expected mem declaration"

# Testbench from the chains report, after its counts are checked against the netlist
python3 "$here/scan_shift.py" --netlist "$netlist" --chains "$chains" --order "$order" \
  --testbench "$out/scan_shift_tb.v" "${generator_args[@]}" || fail "chains report and netlist disagree"

# UNIT_DELAY puts 1 ns on the flops' Q alone. The clock tree and gates stay at zero delay, so every
# flop samples its SCD before any Q moves, however deep its clock branch.
start=$SECONDS
iverilog -g2005 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$out/scan_shift.vvp" \
  "$out/scan_shift_tb.v" "$netlist" "$out/sram.v" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "iverilog failed"; }
echo "scan_shift: compiled in $((SECONDS - start)) s"

start=$SECONDS
vvp -n "$out/scan_shift.vvp" > "$out/simulation.log" 2>&1 || { tail -20 "$out/simulation.log"; fail "vvp failed"; }
echo "scan_shift: simulated in $((SECONDS - start)) s"

grep '^SCAN ' "$out/simulation.log"
verdict=$(grep -E '^SCAN (PASS|FAIL)$' "$out/simulation.log" | tail -1)
[[ $verdict == "SCAN PASS" ]] || { [[ -n $verdict ]] || echo "SCAN FAIL"; exit 1; }
