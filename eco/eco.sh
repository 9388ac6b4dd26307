#!/usr/bin/env bash
# Kit-update ECO from the frozen final database to the ECO's final views under OUT/finish
set -euo pipefail

usage() {
  echo "usage: eco/eco.sh --start ODB --kit DIR --views DIR --out DIR [--sdc FILE] [--threads N]" >&2
  exit 2
}

root=$(dirname "$(dirname "$(realpath "$0")")")
start= kit= views= out= sdc=$root/constraints/satun_wf_func.sdc threads=4
while [[ $# -gt 0 ]]; do
  [[ $# -ge 2 ]] || usage
  case $1 in
    --start) start=$(realpath -m "$2") ;;
    --kit) kit=$(realpath -m "$2") ;;
    --views) views=$(realpath -m "$2") ;;
    --out) out=$(realpath -m "$2") ;;
    --sdc) sdc=$(realpath -m "$2") ;;
    --threads) threads=$2 ;;
    *) usage ;;
  esac
  shift 2
done
[[ -n $start && -n $kit && -n $views && -n $out ]] || usage
for input in "$start" "$kit/dont_use.txt" "$kit/setRC.tcl" "$views" "$sdc"; do
  [[ -e $input ]] || { echo "eco: missing $input" >&2; exit 1; }
done

cd "$root"
export FLOW_BLOCK=satun_wf FLOW_BUILD=$out FLOW_THREADS=$threads FLOW_SDC=$(realpath "$sdc")
export ECO_START=$start ECO_KIT=$kit
openroad=(/usr/bin/time -f "elapsed %e s, peak %M kB" openroad -no_init -no_splash -exit)

# The flow's stages find the SRAM views under their build folder, and the finish stage reads route_eco
mkdir -p "$out/eco" "$out/finish"
ln -sfn "$views" "$out/views"
ln -sfn eco "$out/route_eco"
rm -f "$out/finish/satun_wf.gds"

step() {
  local name=$1 log=$2
  shift 2
  echo "== eco: $name"
  "${openroad[@]}" "$@" > "$log" 2>&1 || { tail -30 "$log"; exit 1; }
  tail -1 "$log"
}
step "swaps, repair and route" "$out/eco/log.txt" eco/eco.tcl
step "fill, views and GDS" "$out/finish/log.txt" flow/satun_wf/finish.tcl
step "netlist with supply pins" "$out/finish/netlist_log.txt" eco/supply_netlist.tcl
cat "$out/eco/reports/summary.txt"
grep -h "^gds check: PASS (" "$out/finish/log.txt"
