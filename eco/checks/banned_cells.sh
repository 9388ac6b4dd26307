#!/usr/bin/env bash
# No instance of a master on the kit update's don't-use list, in the database and in each netlist
set -uo pipefail

usage() {
  echo "usage: eco/checks/banned_cells.sh --kit DIR --odb FILE --netlist FILE [--netlist FILE ...]" >&2
  exit 2
}

kit= odb= netlists=()
while [[ $# -gt 0 ]]; do
  [[ $# -ge 2 ]] || usage
  case $1 in
    --kit) kit=$(realpath -m "$2") ;;
    --odb) odb=$(realpath -m "$2") ;;
    --netlist) netlists+=("$(realpath -m "$2")") ;;
    *) usage ;;
  esac
  shift 2
done
[[ -n $kit && -n $odb && ${#netlists[@]} -gt 0 ]] || usage

fail() {
  echo "CHECK banned_cells FAIL: $1"
  exit 1
}

list=$kit/dont_use.txt
[[ -s $list ]] || fail "no don't-use list at $list"
mapfile -t banned < <(grep -v '^\s*$' "$list")
pattern="^\s*($(IFS='|'; echo "${banned[*]}"))\s"
failed=0

# Database, counted by the kit update's own script
root=$(dirname "$(dirname "$(dirname "$(realpath "$0")")")")
[[ -r $odb ]] || fail "cannot read $odb"
log=$(mktemp)
trap 'rm -f "$log"' EXIT
(cd "$root" && openroad -no_init -no_splash -exit <(printf '%s\n' "read_db {$odb}" "set kit_update {$kit}" \
  "source eco/banned_cells.tcl") > "$log" 2>&1)
total=$(awk '$1 == "banned" && $2 == "total" {print $3}' "$log")
[[ -n $total ]] || { tail -5 "$log"; fail "no count from the database $odb"; }
echo "database $odb: $total banned instances"
if [[ $total -gt 0 ]]; then
  awk '$1 == "banned" && $2 != "total" && $3 > 0 {print "  " $2, $3}' "$log"
  failed=1
fi

# Netlists, one instance a line as write_verilog puts them
for netlist in "${netlists[@]}"; do
  [[ -r $netlist ]] || fail "cannot read $netlist"
  cells=$(grep -cE '^\s*sky130_fd_sc_hd__\S+\s' "$netlist")
  [[ $cells -gt 0 ]] || fail "no standard-cell instance in $netlist"
  found=$(grep -cE "$pattern" "$netlist")
  echo "netlist $netlist: $found banned of $cells instances"
  if [[ $found -gt 0 ]]; then
    grep -oE "$pattern" "$netlist" | sed 's/^\s*//' | sort | uniq -c | sed 's/^/  /'
    failed=1
  fi
done

[[ $failed -eq 0 ]] || fail "banned instances remain"
echo "CHECK banned_cells PASS: no banned instance in the database or the ${#netlists[@]} netlists"
