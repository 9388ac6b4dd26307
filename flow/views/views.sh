#!/usr/bin/env bash
# Hand-off views of a final database: GDS, abstract LEF, Liberty and SPEF at each corner, netlists, SDC
set -euo pipefail

usage() {
  cat >&2 <<'EOF'
usage: views.sh --db DIR --out DIR [--sdc "FILE ..."] [--spef DIR] [--rules DIR] [--flow-build DIR] [--threads N]
  --db          folder of the final database (BLOCK.odb and the checked BLOCK.gds)
  --out         folder for the views; its earlier views are deleted
  --sdc         SDC of each mode, the main mode first (its model is written)
  --spef        folder with CORNER.spef for every corner, used instead of an extraction
  --rules       folder with the OpenRCX rules rules.openrcx.sky130A.{min,nom,max}.calibre
  --flow-build  flow build folder whose views/ holds the SRAM's run-time views
Each option can also come from VIEWS_DB, VIEWS_OUT, VIEWS_SDC, VIEWS_SPEF, VIEWS_RULES, VIEWS_FLOW_BUILD,
VIEWS_THREADS and VIEWS_BLOCK.
EOF
  exit 2
}

root=$(cd "$(dirname "$(realpath "$0")")/../.." && pwd)
here=$root/flow/views

while [[ $# -gt 0 ]]; do
  [[ $# -ge 2 ]] || usage
  case $1 in
    --db) VIEWS_DB=$2 ;;
    --out) VIEWS_OUT=$2 ;;
    --sdc) VIEWS_SDC=$2 ;;
    --spef) VIEWS_SPEF=$2 ;;
    --rules) VIEWS_RULES=$2 ;;
    --flow-build) VIEWS_FLOW_BUILD=$2 ;;
    --threads) VIEWS_THREADS=$2 ;;
    *) usage ;;
  esac
  shift 2
done
[[ -n ${VIEWS_DB:-} && -n ${VIEWS_OUT:-} ]] || usage

block=${VIEWS_BLOCK:-satun_wf}
db=$(realpath -m "$VIEWS_DB")
out=$(realpath -m "$VIEWS_OUT")
sdc_list=${VIEWS_SDC:-$root/constraints/${block}_func.sdc $root/constraints/${block}_shift.sdc}
spef_in=${VIEWS_SPEF:+$(realpath -m "$VIEWS_SPEF")}
rules=$(realpath -m "${VIEWS_RULES:-$PDK_ROOT/sky130A/libs.tech/openlane}")
flow_build=$(realpath -m "${VIEWS_FLOW_BUILD:-$root/build/flow}")
threads=${VIEWS_THREADS:-2}

# Corners and their extraction rules, as sign-off pairs them
corners=(ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95)
declare -A rc=([ss_100C_1v60]=max [tt_025C_1v80]=nom [ff_n40C_1v95]=min)

fail() {
  echo "views: FAIL $*" >&2
  exit 1
}

# Inputs
# The finish stage keeps its GDS only after its own check passes, and says so last in gds_check.txt.
[[ -r $db/$block.odb ]] || fail "no database $db/$block.odb"
[[ -r $db/$block.gds ]] || fail "no GDS $db/$block.gds"
[[ -r $db/gds_check.txt ]] || fail "no GDS check report $db/gds_check.txt"
tail -1 "$db/gds_check.txt" | grep -q "^gds check: PASS" || fail "$db/gds_check.txt does not end in a pass"
sdcs=()
for sdc in $sdc_list; do
  [[ -r $sdc ]] || fail "no SDC $sdc"
  sdcs+=("$(realpath "$sdc")")
done
[[ ${#sdcs[@]} -gt 0 ]] || fail "no SDC given"
for corner in "${corners[@]}"; do
  if [[ -n $spef_in ]]; then
    [[ -r $spef_in/$corner.spef ]] || fail "no SPEF $spef_in/$corner.spef"
  else
    [[ -r $rules/rules.openrcx.sky130A.${rc[$corner]}.calibre ]] \
      || fail "no extraction rules $rules/rules.openrcx.sky130A.${rc[$corner]}.calibre"
  fi
done
for view in lib lef; do
  [[ -r $flow_build/views/sky130_sram_2kbyte_1rw1r_32x512_8.$view ]] \
    || fail "no SRAM view $flow_build/views/sky130_sram_2kbyte_1rw1r_32x512_8.$view (make views)"
done

# Output folder
# Only the views' own names are deleted, so that a mistyped --out cannot empty another folder.
mkdir -p "$out"
rm -rf "$out"/{lib,spef,netlist,sdc,logs,reports,work} "$out/$block.gds" "$out/$block.lef" "$out/pins.rst" \
  "$out/report.txt"
mkdir -p "$out"/{lib,spef,netlist,sdc,logs,reports,work/sdc}

export VIEWS_BLOCK=$block VIEWS_ODB=$db/$block.odb VIEWS_OUT=$out VIEWS_THREADS=$threads
export FLOW_BLOCK=$block FLOW_BUILD=$flow_build FLOW_THREADS=$threads

# One OpenROAD session, its log under logs/
session() {
  local name=$1 script=$2
  local start=$SECONDS
  echo "== $name"
  if ! /usr/bin/time -f "elapsed %e s, peak %M kB" openroad -no_init -no_splash -threads "$threads" -exit \
      "$script" > "$out/logs/$name.log" 2>&1; then
    tail -20 "$out/logs/$name.log" >&2
    fail "session $name stopped, see $out/logs/$name.log"
  fi
  tail -1 "$out/logs/$name.log"
  printf "%-24s %5d s\n" "$name" $((SECONDS - start)) >> "$out/work/sessions.txt"
}

# GDS
cp "$db/$block.gds" "$out/$block.gds"
cmp -s "$db/$block.gds" "$out/$block.gds" || fail "GDS copy differs from $db/$block.gds"

# SDC
# Each mode's SDC goes out as committed, with the files that it sources from its own folder. The timing
# model reads a copy without set_driving_cell, because write_timing_model would count the driver of the
# clock port into every arc, and the chip times its own driver.
stripped=0
for sdc in "${sdcs[@]}"; do
  folder=$(dirname "$sdc")
  for file in "$sdc" $(grep -oE 'source +\[file join \[file dirname \[info script\]\] [^]]+\]' "$sdc" \
      | sed -E 's/.* ([^ ]+)\]$/\1/' | sed "s|^|$folder/|"); do
    [[ -r $file ]] || fail "$sdc sources $file, which cannot be read"
    cp "$file" "$out/sdc/"
    count=$(grep -cE '^\s*set_driving_cell' "$file" || true)
    stripped=$((stripped + count))
    sed -E '/^\s*set_driving_cell/d' "$file" > "$out/work/sdc/$(basename "$file")"
  done
done
[[ $stripped -gt 0 ]] || fail "no set_driving_cell found in the SDC, so the model copy would equal it"
export VIEWS_MODEL_SDC=$out/work/sdc/$(basename "${sdcs[0]}")

# SPEF
for corner in "${corners[@]}"; do
  spef=$out/spef/${block}_$corner.spef
  if [[ -n $spef_in ]]; then
    cp "$spef_in/$corner.spef" "$spef"
    echo "spef $corner: copied from $spef_in/$corner.spef" >> "$out/work/spef_source.txt"
  else
    VIEWS_SPEF_OUT=$spef VIEWS_RULES_FILE=$rules/rules.openrcx.sky130A.${rc[$corner]}.calibre \
      session "extract_$corner" "$here/extract.tcl"
    echo "spef $corner: extracted with $rules/rules.openrcx.sky130A.${rc[$corner]}.calibre" \
      >> "$out/work/spef_source.txt"
  fi
done

# Timing models, one corner a session
for corner in "${corners[@]}"; do
  VIEWS_CORNER=$corner VIEWS_SPEF_FILE=$out/spef/${block}_$corner.spef session "model_$corner" "$here/model.tcl"
done

# Abstract, netlists, pin table
session abstract "$here/abstract.tcl"
PIN_TABLE_ODB=$db/$block.odb PIN_TABLE_OUT=$out/pins.rst session pin_table "$here/pin_table.tcl"

# Read back
VIEWS_CORNERS="${corners[*]}" VIEWS_NETLIST=$out/netlist/$block.v session check_netlist "$here/check.tcl"
VIEWS_CORNERS="${corners[*]}" VIEWS_NETLIST=$out/netlist/$block.pg.v session check_pg_netlist "$here/check.tcl"

# Report
{
  echo "Hand-off views of $db/$block.odb"
  echo
  echo "Files"
  (cd "$out" && find . -path ./work -prune -o -path ./logs -prune -o -type f ! -name report.txt -print | sort \
    | sed 's|^\./||' \
    | while read -r file; do printf "  %-40s %12s bytes\n" "$file" "$(stat -c %s "$file")"; done)
  echo
  echo "Parasitics"
  sed 's/^/  /' "$out/work/spef_source.txt"
  echo
  echo "Clocks from the pin, from each corner's model session (ns, with the SDC's 5% derates)"
  for corner in "${corners[@]}"; do sed 's/^/  /' "$out/reports/clocks_$corner.txt"; done
  echo
  echo "Clock tree paths in the models (ns, without derates)"
  grep -h "^model" "$out/logs/check_netlist.log" | sed 's/^model /  /'
  echo
  echo "Read back"
  grep -h "^check" "$out"/logs/check_*.log | awk '!seen[$0]++' | sed 's/^/  /'
  echo
  echo "Warnings by session and message"
  for log in "$out"/logs/*.log; do
    { grep -oE '^\[WARNING [A-Z]+-[0-9]+\]' "$log" || true; } | sort | uniq -c \
      | while read -r count tag; do printf "  %-24s %-22s %6d\n" "$(basename "$log" .log)" "${tag#\[WARNING }" "$count"; done
  done | sed 's/\]//'
  echo
  echo "Sessions"
  sed 's/^/  /' "$out/work/sessions.txt"
} > "$out/report.txt"
cat "$out/report.txt"
echo "views: complete, $out"
