#!/usr/bin/env bash
# Command-line front end of clock_tree.tcl, which reads its settings from CLOCK_TREE_* variables
set -euo pipefail

usage() {
  cat <<'EOF'
usage: clock_tree.sh (--odb FILE | --def FILE [--lef FILE ...]) --sdc MODE=FILE [--sdc MODE=FILE ...]
                     [--spef CORNER=FILE ...] [--estimate] [--out DIR] [--corners "C ..."] [--clocks "C ..."]
                     [--insertion-limit NS] [--skew-limit NS] [--slew-limit NS] [--hold-uncertainty NS]
                     [--hazard-crpr] [--rules DIR] [--threads N]
EOF
  exit 2
}

lefs=()
modes=()
spefs=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --odb) export CLOCK_TREE_ODB=$2; shift 2 ;;
    --def) export CLOCK_TREE_DEF=$2; shift 2 ;;
    --lef) lefs+=("$(realpath "$2")"); shift 2 ;;
    --sdc) modes+=("$2"); shift 2 ;;
    --spef) spefs+=("$2"); shift 2 ;;
    --estimate) export CLOCK_TREE_PARASITICS=estimate; shift ;;
    --out) export CLOCK_TREE_OUT=$2; shift 2 ;;
    --corners) export CLOCK_TREE_CORNERS=$2; shift 2 ;;
    --clocks) export CLOCK_TREE_CLOCKS=$2; shift 2 ;;
    --insertion-limit) export CLOCK_TREE_INSERTION_LIMIT=$2; shift 2 ;;
    --skew-limit) export CLOCK_TREE_SKEW_LIMIT=$2; shift 2 ;;
    --slew-limit) export CLOCK_TREE_SLEW_LIMIT=$2; shift 2 ;;
    --hold-uncertainty) export CLOCK_TREE_HOLD_UNCERTAINTY=$2; shift 2 ;;
    --hazard-crpr) export CLOCK_TREE_HAZARD_CRPR=1; shift ;;
    --rules) export CLOCK_TREE_RULES=$(realpath -m "$2"); shift 2 ;;
    --threads) export CLOCK_TREE_THREADS=$2; shift 2 ;;
    *) usage ;;
  esac
done

if [[ ${#lefs[@]} -gt 0 ]]; then export CLOCK_TREE_LEFS="${lefs[*]}"; fi
if [[ ${#modes[@]} -gt 0 ]]; then export CLOCK_TREE_SDC="${modes[*]}"; fi
if [[ ${#spefs[@]} -gt 0 ]]; then export CLOCK_TREE_SPEF="${spefs[*]}"; fi

exec openroad -no_init -no_splash -exit "$(dirname "$(realpath "$0")")/clock_tree.tcl"
