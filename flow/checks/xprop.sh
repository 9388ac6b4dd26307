#!/usr/bin/env bash
# Four-state Icarus check that no control output of satun_wf is unknown after reset, on the RTL or a netlist
set -uo pipefail

usage() {
  echo "usage: xprop.sh [--netlist FILE | --fault] [--out DIR]" >&2
  exit 2
}

out=build/xcheck
netlist=
fault=0
while [[ $# -gt 0 ]]; do
  case $1 in
    --netlist) netlist=$(realpath "$2"); shift 2 ;;
    --fault) fault=1; shift ;;
    --out) out=$(realpath -m "$2"); shift 2 ;;
    *) usage ;;
  esac
done
[[ -z $netlist || $fault -eq 0 ]] || usage

# design.json and the testbench are read from the checkout
cd "$(dirname "$(realpath "$0")")/../.." || exit 2

fail() {
  echo "xprop: $1"
  echo "XPROP FAIL"
  exit 1
}

if [[ -n $netlist ]]; then
  out=$out/netlist
elif [[ $fault -eq 1 ]]; then
  out=$out/fault
else
  out=$out/rtl
fi
rm -rf "$out"
mkdir -p "$out"

# Design files
if [[ -n $netlist ]]; then
  [[ -s $netlist ]] || fail "$netlist is missing or empty"
  design=("$netlist")
else
  mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  [[ ${#design[@]} -gt 0 ]] || fail "design.json lists no files"
fi

# The fault copy drops the reset of m_axis_tvalid, which must then stay unknown after reset.
if [[ $fault -eq 1 ]]; then
  mkdir -p "$out/rtl"
  cp "${design[@]}" "$out/rtl/"
  stage="$out/rtl/wf_out_stage.sv"
  pattern='^ *m_axis_tvalid <= 1.b0;$'
  [[ $(grep -c "$pattern" "$stage") -eq 1 ]] || fail "wf_out_stage no longer resets m_axis_tvalid on one line"
  sed -i "/$pattern/d" "$stage"
  design=("${design[@]/#rtl\//$out/rtl/}")
fi

# Kit models
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
[[ -s $cells/sky130_fd_sc_hd.v && -s $cells/primitives.v && -s $sram ]] || fail "kit models not found under $PDK_ROOT"

# The SRAM model reads mem before declaring it, which Icarus rejects, so a copy declares it with the ports. Its
# per-access messages are turned off.
sed -e '/^ *reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
    -e '/^ *output \[DATA_WIDTH-1:0\] dout1;/a\  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
    -e 's/^\( *parameter VERBOSE = \)1 *;/\10 ;/' \
    "$sram" > "$out/sram.v"
[[ $(grep -c 'mem \[0:RAM_DEPTH-1\]' "$out/sram.v") -eq 1 ]] || fail "SRAM model no longer has the expected mem declaration"
grep -q 'parameter VERBOSE = 0' "$out/sram.v" || fail "SRAM model no longer has a VERBOSE parameter"

# The testbench comes first, so that its timescale also holds for the RTL and the SRAM model, which have none.
# UNIT_DELAY puts 1 ns on the flops' Q in a netlist. Icarus runs no concurrent assertion, so it is told to
# skip them (the Verilator testbench runs wf_ct_addr's), and it still runs the immediate ones.
start=$SECONDS
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -DUNIT_DELAY=#1 -s xprop_tb -o "$out/xprop.vvp" \
  tests/xprop_tb.sv "${design[@]}" "$out/sram.v" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "iverilog failed"; }
echo "xprop: compiled in $((SECONDS - start)) s"

start=$SECONDS
vvp -n "$out/xprop.vvp" > "$out/simulation.log" 2>&1
status=$?
echo "xprop: simulated in $((SECONDS - start)) s"
grep -E '^(xprop:|XPROP) ' "$out/simulation.log"
first_failure=$(grep -m1 '^XPROP FAIL ' "$out/simulation.log")

# The fault run passes when the check fails first on m_axis_tvalid.
if [[ $fault -eq 1 ]]; then
  if [[ $first_failure == "XPROP FAIL m_axis_tvalid "* ]]; then
    echo "xprop: the copy without the m_axis_tvalid reset failed as it must"
    echo "XPROP PASS"
    exit 0
  fi
  fail "the copy without the m_axis_tvalid reset gave '${first_failure:-no failure}'"
fi

[[ $status -eq 0 ]] || { tail -20 "$out/simulation.log"; fail "vvp returned $status"; }
[[ -z $first_failure ]] || exit 1
grep -qx 'XPROP PASS' "$out/simulation.log" || fail "the run ended without a verdict"
