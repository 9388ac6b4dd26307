#!/usr/bin/env bash
# Command-line front end of floorplan.tcl, which reads its settings from FLOORPLAN_* variables
set -euo pipefail

usage() {
  cat >&2 <<'EOF'
usage: floorplan.sh --odb FILE --scan stitched|unstitched [--chains FILE] [--scan-odb FILE]
                    [--config FILE] [--limits FILE] [--liberty FILE] [--threads N]
EOF
  exit 2
}

root="$(realpath "$(dirname "$(realpath "$0")")/../..")"
export FLOORPLAN_SCAN_ODB=$root/build/flow/scan/satun_wf.odb
export FLOORPLAN_CONFIG=$root/flow/satun_wf/config.tcl
export FLOORPLAN_LIMITS=$root/signoff/satun_wf.limits.toml
export FLOORPLAN_THREADS=2
while [[ $# -gt 0 ]]; do
  [[ $# -ge 2 ]] || usage
  case $1 in
    --odb) export FLOORPLAN_ODB=$(realpath -m "$2") ;;
    --scan) export FLOORPLAN_SCAN=$2 ;;
    --chains) export FLOORPLAN_CHAINS=$(realpath -m "$2") ;;
    --scan-odb) export FLOORPLAN_SCAN_ODB=$(realpath -m "$2") ;;
    --config) export FLOORPLAN_CONFIG=$(realpath -m "$2") ;;
    --limits) export FLOORPLAN_LIMITS=$(realpath -m "$2") ;;
    --liberty) export FLOORPLAN_LIBERTY=$(realpath -m "$2") ;;
    --threads) export FLOORPLAN_THREADS=$2 ;;
    *) usage ;;
  esac
  shift 2
done
[[ -n ${FLOORPLAN_ODB:-} && -n ${FLOORPLAN_SCAN:-} ]] || usage

# A crash before the verdict still fails, because the exit status is openroad's.
exec openroad -no_init -no_splash -threads "$FLOORPLAN_THREADS" -exit "$root/flow/checks/floorplan.tcl"
