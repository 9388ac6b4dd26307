#!/usr/bin/env bash
# Sign-off of the frozen design by the signoff command and the own checks on its final database and netlist
set -uo pipefail
cd "$(dirname "$(realpath "$0")")/.." || exit 2

# Inputs and folders
# The paths can be pointed at an earlier stage's products, and SIGNOFF_ONLY narrows the command's run to
# some checks, which then goes to a folder of its own so that the full run's reports stay as they are.
# LEVEL=eco signs off the kit-update ECO instead of the frozen design: its own configuration and final
# views, extraction at the kit update's rules (KIT), and the ECO's own checks added. Its own keys carry
# the prefix eco_ in the pending list, which both levels share with the command.
level=${LEVEL:-frozen}
case $level in
  frozen) name=satun_wf final=build/flow/finish own_default=build/flow/signoff_own pending_default=signoff/pending ;;
  eco) name=satun_wf_eco final=build/flow/eco/finish own_default=build/flow/signoff_own_eco pending_default=signoff/pending ;;
  *) echo "signoff: LEVEL is frozen or eco, not $level" >&2; exit 2 ;;
esac
kit=${KIT:-build/flow/kit_update}
config=signoff/$name.toml
odb=${ODB:-$final/satun_wf.odb}
netlist=${NETLIST:-$final/satun_wf.v}
scan_odb=${SCAN_ODB:-build/flow/scan/satun_wf.odb}
scan_reports=${SCAN_REPORTS:-build/flow/scan_stitch/reports}
own=${OWN_OUT:-$own_default}
pending=${PENDING:-$pending_default}
threads=${THREADS:-4}
only=${SIGNOFF_ONLY:-}
parasitics=${CLOCK_PARASITICS:-extract}
# SIGNOFF_RECORD=1 renews runs/signoff.csv, the figures that the record check compares with
record=()
[[ -n ${SIGNOFF_RECORD:-} ]] && record=(--record)

rm -rf "$own"
mkdir -p "$own"
results=$own/results.tsv
: > "$results"

# Signoff command
# It runs beside the own checks below, which read only the database, the netlist and the scan reports;
# the latency figure comes from its bench logs and waits for it.
if [[ -z $only ]]; then
  signoff_out=build/signoff/$name
  signoff run "$config" -j "$threads" "${record[@]}" > "$own/signoff.log" 2>&1 &
else
  signoff_out=${SIGNOFF_OUT:-$own/signoff}
  signoff run "$config" --only "$only" --out "$signoff_out" -j "$threads" "${record[@]}" > "$own/signoff.log" 2>&1 &
fi
signoff_pid=$!

# Clock tree
# Extracted from the routed database at every corner, and timed in both modes. An unrouted database
# needs CLOCK_PARASITICS=estimate, which is for trials only.
mkdir -p "$own/clock_tree"
estimate=()
[[ $parasitics == estimate ]] && estimate=(--estimate)
rules=()
[[ $level == eco ]] && rules=(--rules "$kit")
timeout -k 60 180m flow/checks/clock_tree.sh --odb "$odb" \
  --sdc func=constraints/satun_wf_func.sdc --sdc shift=constraints/satun_wf_shift.sdc \
  --corners "ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95" --hazard-crpr "${estimate[@]}" "${rules[@]}" \
  --out "$own/clock_tree" --threads "$threads" > "$own/clock_tree/log.txt" 2>&1
status=$?
echo "clock_tree: exit $status, log $own/clock_tree/log.txt"
awk -v status=$status '
  BEGIN {
    split("clock_insertion clock_skew clock_slew sram_capture", keys, " ")
    name["insertion"] = "clock_insertion"
    name["skew"] = "clock_skew"
    name["slew"] = "clock_slew"
    name["hazard"] = "sram_capture"
  }
  $1 == "CHECK" {
    key = ($2 in name) ? name[$2] : "clock_tree"
    value = $6
    sub(/^[a-z]+=/, "", value)
    limit = $7
    sub(/^limit=/, "", limit)
    items[key]++
    if (key == "clock_tree" || value !~ /^-?[0-9.]+$/) {
      unmeasured[key]++
      if (!(key in reason)) reason[key] = $0
      next
    }
    if ($8 != "PASS") over[key]++
    # The capture margin must stay at or above its limit, the rest at or below.
    if (key == "sram_capture") score = limit - value
    else if (limit ~ /^[0-9.]+$/) score = value - limit
    else score = value
    if (!(key in worst) || score > worst[key]) {
      worst[key] = score
      figure[key] = sprintf("%s ns %s at %s %s, limit %s", value, $3, $4, $5, limit)
    }
  }
  END {
    count = 4
    if ("clock_tree" in items) keys[++count] = "clock_tree"
    for (i = 1; i <= count; i++) {
      key = keys[i]
      if (status > 1) print key "\tUNRUN\tclock_tree.sh ended with status " status
      else if (!(key in items)) print key "\tUNRUN\tnot reported by clock_tree.sh"
      else if (key in unmeasured) print key "\tUNRUN\t" unmeasured[key] " of " items[key] " items unmeasured, first: " reason[key]
      else print key "\t" (over[key] ? "FAIL" : "PASS") "\t" figure[key] " (" over[key] + 0 " of " items[key] " over)"
    }
  }' "$own/clock_tree/log.txt" >> "$results"

# Floorplan, pins, macros, layers and scan chains
mkdir -p "$own/floorplan"
timeout -k 60 30m flow/checks/floorplan.sh --odb "$odb" --scan stitched --chains "$scan_reports/chains.txt" \
  --scan-odb "$scan_odb" --threads "$threads" > "$own/floorplan/log.txt" 2>&1
status=$?
echo "floorplan: exit $status, log $own/floorplan/log.txt"
awk -v status=$status '
  function key_of(item) {
    if (item ~ /^(macro_|blockage_|cells_in_hard_keepouts)/) return "floorplan_macros"
    if (item ~ /^(pins_|clk_corner|rst_n_beside_clk)/) return "floorplan_pins"
    if (item ~ /layers$/) return "floorplan_layers"
    if (item ~ /^(scan_|unscanned_flops)/) return "scan_chains"
    return "floorplan_outline"
  }
  BEGIN { split("floorplan_outline floorplan_macros floorplan_pins floorplan_layers scan_chains", keys, " ") }
  /^  [a-z_]+: / { detail = substr($0, 3) }
  $1 == "CHECK" {
    key = key_of($2)
    items[key]++
    if ($3 == "unmeasured") {
      unmeasured[key]++
      if (!(key in reason)) reason[key] = (detail ~ "^" $2 ": ") ? detail : $0
    } else if ($5 != "PASS" && $5 != "N/A") {
      if (!over[key]++) first[key] = $2 " " $3 ", limit " $4
    }
    if ($2 == "starting_utilization" || $2 == "die_aspect_ratio") headline[key] = headline[key] $2 " " $3 ", "
  }
  END {
    for (i = 1; i <= 5; i++) {
      key = keys[i]
      if (status > 1) print key "\tUNRUN\tfloorplan.sh ended with status " status
      else if (!(key in items)) print key "\tUNRUN\tnot reported by floorplan.sh"
      else if (key in unmeasured) print key "\tUNRUN\t" unmeasured[key] " of " items[key] " items unmeasured, first: " reason[key]
      else if (over[key]) print key "\tFAIL\t" first[key] " (" over[key] " of " items[key] " items fail)"
      else print key "\tPASS\t" headline[key] items[key] " items pass"
    }
  }' "$own/floorplan/log.txt" >> "$results"

# Scan shift through every chain
mkdir -p "$own/scan_shift"
timeout -k 60 60m flow/checks/scan_shift.sh --netlist "$netlist" --chains "$scan_reports/chains.txt" \
  --order "$scan_reports/order.txt" --out "$own/scan_shift" > "$own/scan_shift/log.txt" 2>&1
status=$?
echo "scan_shift: exit $status, log $own/scan_shift/log.txt"
awk -v status=$status '
  /^scan_shift: / { reason = $0 }
  /^SCAN chain [0-9]+ length [0-9]+ (PASS|FAIL)/ {
    chains++
    flops += $5
    if ($6 != "PASS" && !failed++) first = "chain " $3 " " substr($0, index($0, "FAIL"))
  }
  END {
    if (status > 1) print "scan_shift\tUNRUN\tscan_shift.sh ended with status " status
    else if (!chains) print "scan_shift\tUNRUN\t" (reason == "" ? "no chain simulated" : reason)
    else if (failed || status) print "scan_shift\tFAIL\t" failed + 0 " of " chains " chains fail, first " first
    else print "scan_shift\tPASS\t" chains " chains, " flops " flops shifted through"
  }' "$own/scan_shift/log.txt" >> "$results"

# Four-state simulation after reset
mkdir -p "$own/xprop"
timeout -k 60 30m flow/checks/xprop.sh --netlist "$netlist" --out "$own/xprop" > "$own/xprop/log.txt" 2>&1
status=$?
echo "xprop: exit $status, log $own/xprop/log.txt"
awk -v status=$status '
  /^xprop: / { reason = $0 }
  /^xprop: [0-9]+ samples in/ { traffic = $2 " samples in, " $5 " out" }
  /^XPROP FAIL [^ ]/ { if (!unknown++) first = $3 " unknown at " $4 }
  /^XPROP PASS$/ { passed = 1 }
  END {
    if (status > 1) print "xprop\tUNRUN\txprop.sh ended with status " status
    else if (unknown) print "xprop\tFAIL\t" first " (" unknown " outputs unknown)"
    else if (passed && !status) print "xprop\tPASS\tno control output unknown after reset, " traffic
    else print "xprop\tUNRUN\t" (reason == "" ? "no verdict" : reason)
  }' "$own/xprop/log.txt" >> "$results"

# Formal proofs that the two surviving mutants change no output
mkdir -p "$own/formal"
timeout -k 60 30m tests/formal/mutants.sh --out "$own/formal/run" > "$own/formal/log.txt" 2>&1
status=$?
echo "formal: exit $status, log $own/formal/log.txt"
if [[ $status -eq 0 ]] && grep -q '^FORMAL PASS$' "$own/formal/log.txt"; then
  printf 'mutant_proofs\tPASS\tadv stuck at 1 in rd_issued and the lost reset of write_count change no output\n' >> "$results"
elif grep -q '^FORMAL FAIL' "$own/formal/log.txt"; then
  printf 'mutant_proofs\tFAIL\t%s\n' "$(grep -m1 '^FORMAL FAIL' "$own/formal/log.txt")" >> "$results"
else
  printf 'mutant_proofs\tUNRUN\tmutants.sh ended with status %s and no verdict\n' "$status" >> "$results"
fi

# ECO checks: no banned master, the share of changed instances, macros and pins unmoved
# Each compares the ECO's final views with the frozen design's (build/flow/finish).
if [[ $level == eco ]]; then
  mkdir -p "$own/eco"
  eco_check() {
    local key=$1 log=$own/eco/$1.log
    shift
    timeout -k 60 30m "$@" > "$log" 2>&1
    local status=$?
    echo "$key: exit $status, log $log"
    local line
    line=$(grep -m1 "^CHECK $key " "$log")
    if [[ $line == "CHECK $key PASS:"* && $status -eq 0 ]]; then
      printf '%s\tPASS\t%s\n' "$key" "${line#*PASS: }" >> "$results"
    elif [[ $line == "CHECK $key FAIL:"* ]]; then
      printf '%s\tFAIL\t%s\n' "$key" "${line#*FAIL: }" >> "$results"
    else
      printf '%s\tUNRUN\tended with status %s and no verdict\n' "$key" "$status" >> "$results"
    fi
  }
  eco_check banned_cells eco/checks/banned_cells.sh --kit "$kit" --odb "$odb" --netlist "$netlist" \
    --netlist "$final/satun_wf.supplies.v"
  eco_check changes tclsh eco/checks/changes.tcl --start build/flow/finish/satun_wf.def --eco "$final/satun_wf.def" \
    --kit "$kit" --liberty "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
  eco_check frozen_layout tclsh eco/checks/frozen_layout.tcl --start build/flow/finish/satun_wf.def \
    --eco "$final/satun_wf.def"
fi

wait "$signoff_pid"
cat "$own/signoff.log"
verdict_line=$(grep '^SIGNOFF ' "$own/signoff.log" | tail -1)
verdict=$(awk '{ print $2 }' <<< "$verdict_line")

# Latency
# The testbench run latency holds every ensemble to 2N + 44 cycles from its last input sample, which is
# the bound of 2N + 41 from its first read plus the three cycles from that sample to the read. The command
# runs it on the RTL and on both netlists, and its logs give the figure here.
mkdir -p "$own/latency"
find "$signoff_out/bench" "$signoff_out/gatesim" -name 'run.test=latency*.log' 2>/dev/null | sort > "$own/latency/logs.txt"
xargs -r -d '\n' grep -h 'worst latency' < "$own/latency/logs.txt" > "$own/latency/log.txt"
awk -v logs="$(wc -l < "$own/latency/logs.txt")" '
  {
    latency = $(NF - 3)
    bound = $NF
    cases++
    if (latency > bound) over++
    if (cases == 1 || latency - bound > worst) {
      worst = latency - bound
      figure = substr($1, 1, length($1) - 1) " " latency " cycles, bound " bound
    }
  }
  END {
    if (!logs) print "latency\tUNRUN\tno log of the testbench run latency in the signoff reports"
    else if (!cases) print "latency\tUNRUN\tno latency figure in " logs " logs of the run latency"
    else print "latency\t" (over ? "FAIL" : "PASS") "\tworst " figure " (cases " cases ", runs " logs ", over " over + 0 ")"
  }' "$own/latency/log.txt" >> "$results"

# Pending own misses
# A miss needs a row under its own key in the pending list. A check that could not run fails whatever
# the list says.
prefix=
[[ $level == eco ]] && prefix=eco_
sed -i "s/^/$prefix/" "$results"
unlisted=0
printf '\n%-18s %-6s %-11s %s\n' "own check" result pending figure
while IFS=$'\t' read -r key result figure; do
  listed=-
  if [[ $result != PASS ]]; then
    if [[ $result == UNRUN ]]; then
      listed="cannot run"
      unlisted=1
    elif [[ -f $pending ]] && awk -v key="$key" '$1 == key { found = 1 } END { exit !found }' "$pending"; then
      listed=listed
    else
      listed="not listed"
      unlisted=1
    fi
    result=FAIL
  fi
  printf '%-18s %-6s %-11s %s\n' "$key" "$result" "$listed" "$figure"
done < "$results"

if [[ -f $pending ]]; then
  awk -F'\t' 'NR == FNR { if ($2 != "PASS") failing[$1] = 1; next }
    /^[[:space:]]*(#|$)/ { next }
    $1 !~ /:/ && (prefix == "" ? $1 !~ /^eco_/ : index($1, prefix) == 1) && !(($1) in failing) {
      print "note: pending row " $1 " has no failing own check under it"
    }' prefix="$prefix" "$results" FS=' ' "$pending"
fi

echo "${verdict_line:-SIGNOFF ERROR: the command gave no verdict, see $own/signoff.log}"

# Verdict
case $verdict in
  PASS | OPEN) command_ok=1 ;;
  PARTIAL) command_ok=$([[ -n $only ]] && echo 1 || echo 0) ;;
  *) command_ok=0 ;;
esac
if [[ $command_ok -eq 1 && $unlisted -eq 0 ]]; then
  # Only the command's PASS is signed off; OPEN ends the run cleanly with every miss listed as pending.
  if [[ $verdict == PASS && ! -s $pending ]]; then
    echo "make signoff: PASS (signed off)"
  else
    echo "make signoff: OPEN (signoff $verdict, not signed off; every own miss listed in $pending)"
  fi
  exit 0
fi
echo "make signoff: FAIL (signoff ${verdict:-without a verdict}$([[ $unlisted -ne 0 ]] && echo ", own misses not listed or not run"))"
exit 1
