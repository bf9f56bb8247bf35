#!/usr/bin/env bash
# Project checks beside the sign-off
# Usage: scripts/own_checks.sh FINAL_DATABASE FLOORPLAN_DATABASE
set -uo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
final="${1:?final database}"
floorplan="${2:?floorplan database}"
out="${OWN_CHECKS_DIR:-$root/build/own_checks}"
mkdir -p "$out"
summary="$out/summary.txt"
: > "$summary"
failed=0

# Run one check, keep its log and note its verdict
run_check() {
  local name="$1"
  shift
  echo "own_checks: $name"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "$name PASS" >> "$summary"
  else
    echo "$name FAIL" >> "$summary"
    failed=1
  fi
  grep -E "^(utilization|vt_share|hold_share|clock_tree|scan_shift|reset_x|route_markers):" "$out/$name.log" | tail -4
}

for file in "$final" "$floorplan"; do
  test -f "$file" || { echo "own_checks: FAIL missing $file"; exit 1; }
done
openroad_run="openroad -exit -no_init -no_splash"

run_check utilization env DATABASE="$floorplan" MIN_PERCENT=53.5 MAX_PERCENT=54.5 $openroad_run "$root/scripts/utilization.tcl"
run_check hold_share env DATABASE="$final" MAX_PERCENT=8 $openroad_run "$root/scripts/hold_share.tcl"
run_check vt_share env DATABASE="$final" MAX_PERCENT=28 $openroad_run "$root/scripts/vt_share.tcl"
# The clock tree check runs here, not through make, so that no stage of the flow is rebuilt under it
clock_tree_corners() {
  for corner in ss tt ff; do
    DATABASE="$final" SPEF="${final%.odb}.spef" CORNER=$corner $openroad_run "$root/scripts/clock_tree.tcl" || return 1
  done
}
run_check clock_tree clock_tree_corners
run_check scan_shift "$root/scripts/scan_shift.sh" "$final"
run_check reset_x "$root/scripts/reset_x.sh"
run_check route_markers env DATABASE="$final" OUT_DIR="$out/route_markers" $openroad_run -threads 4 "$root/scripts/route_markers.tcl"

echo "own_checks: summary"
cat "$summary"
exit $failed
