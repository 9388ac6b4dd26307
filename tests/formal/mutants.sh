#!/usr/bin/env bash
# Equivalence proofs for RTL mutants that no testbench run can catch
set -uo pipefail

usage() {
  echo "usage: mutants.sh [--out DIR] [--seconds N] [MUTANT ...]" >&2
  echo "mutants: ${!mutant_region[*]}" >&2
  exit 2
}

# Mutants: the part of the design that they are proved on, and the verdict that they must get.
# rd_issued_adv_stuck0 is the same site stuck the other way, and write_bank_no_reset the other register of
# the same process. Both change what their part drives, so they show that the proof sees a difference.
declare -A mutant_region=(
  [rd_issued_adv_stuck1]=read  [rd_issued_adv_stuck0]=read
  [write_count_no_reset]=hold  [write_bank_no_reset]=hold
)
declare -A mutant_expect=(
  [rd_issued_adv_stuck1]=equivalent  [rd_issued_adv_stuck0]=different
  [write_count_no_reset]=equivalent  [write_bank_no_reset]=different
)
order=(rd_issued_adv_stuck1 rd_issued_adv_stuck0 write_count_no_reset write_bank_no_reset)

# Units kept in each part. Every other unit, the reset synchronizers among them, is cut out, so that
# the signals it drives into the part are free inputs and the signals it reads from the part are compared.
declare -A region_units=(
  [read]="u_ct_addr u_corner_turn u_sched u_pipe_gate"
  [hold]="u_ct_addr u_corner_turn u_sched u_pipe_gate u_hold"
)

out=
seconds=900
names=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --out) out=$(realpath -m "$2"); shift 2 ;;
    --seconds) seconds=$2; shift 2 ;;
    -*) usage ;;
    *) [[ -n ${mutant_region[$1]:-} ]] || usage; names+=("$1"); shift ;;
  esac
done
[[ ${#names[@]} -gt 0 ]] || names=("${order[@]}")

cd "$(dirname "$(realpath "$0")")/../.." || exit 2
here=$PWD/tests/formal
out=${out:-$PWD/build/formal}

fail() {
  echo "formal: $1"
  echo "FORMAL FAIL"
  exit 1
}

for tool in yosys yosys-abc python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
[[ -s $sram && -s $cells ]] || fail "kit views not found under ${PDK_ROOT:-PDK_ROOT}"
mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[[ ${#design[@]} -gt 0 ]] || fail "design.json lists no files"
design=("${design[@]/#/$PWD/}")

rm -rf "$out"
mkdir -p "$out"

# Mutated copies of the RTL and the Yosys commands that mutate after reading
# The stuck-at mutants change the expression in a copy of the file. Lost resets tie the register's
# asynchronous load inactive, as the sign-off mutant does.
mutate() {
  local name=$1 folder=$2
  local -n mutated_files=$3
  local -n mutated_commands=$4
  mutated_files=("${design[@]}")
  mutated_commands=""
  case $name in
    rd_issued_adv_stuck1 | rd_issued_adv_stuck0)
      local value=1
      [[ $name == *stuck0 ]] && value=0
      sed -E "s/^( *rd_issued *<= *rd_valid *& *)adv *;/\\11'b$value;/" rtl/wf_corner_turn.sv > "$folder/wf_corner_turn.sv"
      [[ $(diff rtl/wf_corner_turn.sv "$folder/wf_corner_turn.sv" | grep -c '^>') -eq 1 ]] \
        || fail "$name: rtl/wf_corner_turn.sv no longer has one 'rd_issued <= rd_valid & adv;'"
      diff rtl/wf_corner_turn.sv "$folder/wf_corner_turn.sv" | sed "s/^/formal: $name: /"
      mutated_files=("${mutated_files[@]/#$PWD\/rtl\/wf_corner_turn.sv/$folder/wf_corner_turn.sv}")
      ;;
    write_count_no_reset | write_bank_no_reset)
      local register=${name%_no_reset}
      mutated_commands="cd wf_hold\$satun_wf.u_hold
select -assert-count 1 t:\$aldff n:\$driver\$$register %i
connect -port \$driver\$$register ALOAD 1'b1
cd"
      echo "formal: $name: u_hold.$register loses its reset"
      ;;
  esac
}

# One side of the miter: the kept units of satun_wf, flat, with the SRAMs cut out at their wrappers
side() {
  local folder=$1 region=$2 commands=$3
  shift 3
  cat > "$folder/side.ys" <<EOF
read_verilog -lib $sram
read_liberty -lib $cells
read_slang --keep-hierarchy --ignore-assertions --top satun_wf $*
hierarchy -top satun_wf
$commands

# cut the other units out
cd satun_wf
select -set kept ${region_units[$region]}
select -set dropped t:* @kept %d
select -set compared @dropped %ci1 w:* %i @kept %co1 w:* %i %i
tee -o compared.txt select -list @compared
delete -port i:* o:* w:clk %d
delete @dropped
connect -set scan_en 1'b0
connect -set scan_mode 1'b0
expose @compared
cd
flatten
delete t:\$scopeinfo

# SRAM pins compared, read data free
cd satun_wf
expose w:u_corner_turn.*.u_sram.wr_en w:u_corner_turn.*.u_sram.wr_addr w:u_corner_turn.*.u_sram.wr_data
expose w:u_corner_turn.*.u_sram.rd_en w:u_corner_turn.*.u_sram.rd_addr
expose -input w:u_corner_turn.*.u_sram.rd_data
select -assert-count 6 t:sky130_sram_2kbyte_1rw1r_32x512_8
delete t:sky130_sram_2kbyte_1rw1r_32x512_8
cd
opt_clean -purge
setundef -undriven -expose
memory -nomap
memory_map
opt_clean
dffunmap -ce-only
select -assert-count 7 t:sky130_fd_sc_hd__sdlclkp_4
tee -o ports.txt select -list x:*
select satun_wf
write_json -selected side.json
EOF
  (cd "$folder" && yosys -q -l side.log side.ys > /dev/null 2>&1) || { tail -20 "$folder/side.log"; fail "yosys failed in $folder"; }
}

# Miter of the two sides, in cycles of clk, and its proof
# Both sides start with every register at 0 and then share every input in every cycle, rst_core_n among
# them, so the reset may come at any point of the traffic. scan_en and scan_mode are 0, as in functional
# use. PDR either finds an inductive invariant, which holds in every cycle with no bound on depth, or a
# trace to a cycle in which a compared signal differs.
prove() {
  local name=$1 folder=$out/$1
  cat > "$folder/miter.ys" <<EOF
read_json original.json
read_json mutant.json
miter -equiv -flatten original mutant miter
hierarchy -top miter
async2sync
dffunmap
opt -fast -nodffe -nosdff
techmap
opt -fast -nodffe -nosdff
dffunmap
aigmap
setundef -undriven -zero
setundef -init -zero
opt_clean -purge
write_aiger -zinit -map miter.map miter.aig
EOF
  (cd "$folder" && yosys -q -l miter.log miter.ys > /dev/null 2>&1) || { tail -20 "$folder/miter.log"; fail "$name: yosys failed on the miter"; }

  # Signal correspondence merges what both sides share, then PDR looks for an inductive invariant.
  local start=$SECONDS
  (cd "$folder" && timeout $((seconds + 60)) yosys-abc -c \
    "read_aiger miter.aig; print_stats; strash; &get; &scl; &lcorr; &scorr; &put; print_stats; pdr -T $seconds" \
    > abc.log 2>&1)
  local elapsed=$((SECONDS - start))
  grep -E 'i/o =' "$folder/abc.log" | sed -E "s/\x1b\[[0-9;]*m//g; s/^[^:]*:/formal: $name: miter/"
  grep -E '^Invariant F' "$folder/abc.log" | sed "s/^/formal: $name: /"
  if grep -q '^Property proved' "$folder/abc.log"; then
    verdict=equivalent
  elif grep -qE '^Output 0 of miter .* was asserted in frame [0-9]+' "$folder/abc.log"; then
    verdict=different
    grep -E '^Output 0 of miter' "$folder/abc.log" | sed "s/^/formal: $name: /"
  else
    verdict=undecided
    tail -3 "$folder/abc.log" | sed "s/^/formal: $name: /"
  fi
  echo "formal: $name: $verdict in $elapsed s (expected ${mutant_expect[$name]})"
}

# The original side of each part is built once.
declare -A built=()
failed=0
for name in "${names[@]}"; do
  region=${mutant_region[$name]}
  if [[ -z ${built[$region]:-} ]]; then
    mkdir -p "$out/original_$region"
    side "$out/original_$region" "$region" "" "${design[@]}"
    python3 $here/ungate.py "$out/original_$region/side.json" "$out/original_$region/original.json" original \
      > "$out/original_$region/ungate.log" || fail "ungate failed on the original $region part"
    echo "formal: $region part: $(grep -c . "$out/original_$region/compared.txt") signals of the other units compared," \
      "$(grep -c 'registers take' "$out/original_$region/ungate.log") clock gates turned into enables"
    built[$region]=1
  fi

  folder=$out/$name
  mkdir -p "$folder"
  mutate "$name" "$folder" files commands
  side "$folder" "$region" "$commands" "${files[@]}"
  python3 $here/ungate.py "$folder/side.json" "$folder/mutant.json" mutant > "$folder/ungate.log" \
    || fail "$name: ungate failed"
  cp "$out/original_$region/original.json" "$folder/"
  cmp -s <(sed 's/^[^/]*\///' "$out/original_$region/ports.txt") <(sed 's/^[^/]*\///' "$folder/ports.txt") \
    || fail "$name: the mutant's ports differ from the original's"
  prove "$name"
  [[ $verdict == "${mutant_expect[$name]}" ]] || failed=1
done

[[ $failed -eq 0 ]] || fail "a verdict differs from the expected one"
echo "FORMAL PASS"
