#!/usr/bin/env bash
# The corner turn's shape assertion on a copy of the RTL whose register file takes SHAPE at any time, which must fail
set -uo pipefail
cd "$(dirname "$(realpath "$0")")/.." || exit 2

out=build/shape_settle_fault
[[ ${1:-} == --out && -n ${2:-} ]] && out=$2
fail() { echo "shape_settle_fault: FAIL: $1"; exit 1; }
rm -rf "$out"
mkdir -p "$out/rtl"

# Broken copy: the refusal of SHAPE while ENABLE is 1 or the block is busy is taken out
cp rtl/*.sv "$out/rtl/"
rule='assign config_allowed = ~cfg_enable & status_idle;'
grep -qF "$rule" "$out/rtl/wf_regs.sv" || fail "wf_regs.sv no longer has the line: $rule"
sed -i "s/$rule/assign config_allowed = 1'b1;/" "$out/rtl/wf_regs.sv"

# Clock gate cell, as its datasheet gives it: a latch open while CLK is low, and an AND
cat > "$out/clock_gate_cell.sv" <<'EOF'
module sky130_fd_sc_hd__sdlclkp_4 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF

sram=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
[[ -s $sram ]] || fail "SRAM model $sram not found"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || fail "design.json unreadable"
design=()
for file in $files; do
  design+=("$out/rtl/$(basename "$file")")
done

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -DFUNCTIONAL -DUNIT_DELAY= \
  --Mdir "$out/obj" --top-module satun_wf_tb -o bench -j 4 "$sram" "$out/clock_gate_cell.sv" "${design[@]}" tb/satun_wf_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "verilator failed"; }

# The register test writes SHAPE while the block is enabled and while outputs wait
timeout 120 "$out/obj/bench" +test=config +period_ns=13.333 > "$out/run.log" 2>&1
status=$?
[[ $status -ne 124 ]] || fail "the bench timed out"
message='corner-turn shape registers used within two cycles of a SHAPE change'
if grep -q "Assertion failed.*$message" "$out/run.log"; then
  echo "shape_settle_fault: PASS: the assertion fails on the broken copy ($(grep -m1 "Assertion failed" "$out/run.log"))"
  exit 0
fi
tail -5 "$out/run.log"
fail "the assertion did not fire on the broken copy (bench status $status)"
