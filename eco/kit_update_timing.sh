#!/usr/bin/env bash
# Command-line front end of kit_update_timing.tcl, which reads its settings from KIT_TIMING_* variables
set -euo pipefail

usage() {
  cat >&2 <<'EOF'
usage: kit_update_timing.sh [--odb FILE] [--kit DIR] [--out DIR] [--flow-build DIR] [--sdc MODE=FILE ...]
                            [--corners "C ..."] [--rules FILE] [--placement] [--threads N]
EOF
  exit 2
}

modes=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --placement) export KIT_TIMING_PARASITICS=placement; shift; continue ;;
  esac
  [[ $# -ge 2 ]] || usage
  case $1 in
    --odb) export KIT_TIMING_ODB=$(realpath -ms "$2") ;;
    --kit) export KIT_TIMING_KIT=$(realpath -ms "$2") ;;
    --out) export KIT_TIMING_OUT=$(realpath -ms "$2") ;;
    --flow-build) export KIT_TIMING_FLOW_BUILD=$(realpath -ms "$2") ;;
    --sdc) modes+=("${2%%=*}=$(realpath -ms "${2#*=}")") ;;
    --corners) export KIT_TIMING_CORNERS=$2 ;;
    --rules) export KIT_TIMING_RULES=$(realpath -ms "$2") ;;
    --threads) export KIT_TIMING_THREADS=$2 ;;
    *) usage ;;
  esac
  shift 2
done
if [[ ${#modes[@]} -gt 0 ]]; then export KIT_TIMING_MODES="${modes[*]}"; fi

exec openroad -no_init -no_splash -threads "${KIT_TIMING_THREADS:-2}" -exit \
  "$(dirname "$(realpath "$0")")/kit_update_timing.tcl"
