#!/bin/bash
# Routes the ECO's nets (eco_route.tcl). When the router stops with DRT-1231
# (a pin without access point, on a net the change did not touch), the pins
# it names are added to reports/eco_access_pins.txt and the stage runs again
# from 10_eco_place.odb, up to ECO_ROUTE_TRIES times.
# Once a try of round 1 finishes, each further round, up to
# ECO_ROUTE_ROUNDS + ECO_ROUTE_WIDE_ROUNDS in all, runs in a session of its
# own on the previous round's database while violations are left; the last
# round's database becomes 10_eco.odb.
# When no try finishes, or the ECO stage itself stopped (eco.tcl writes
# reports/eco_failed.txt then), the stage falls back to the routed database
# without the change, so that sign-off still reads the routed design, and
# writes why to reports/eco_route_failed.txt; the own check eco-checks then
# fails.
set -u
build=${BUILD_DIR:?}
pins=$build/reports/eco_access_pins.txt
failed=$build/reports/eco_route_failed.txt
rm -f "$pins" "$failed" "$build/reports/eco_route_violations.txt" "$build"/10_eco_round*.odb "$build"/reports/eco_drc_round*.rpt

fall_back() {
  {
    echo "ECO route failed: $1"
    echo "10_eco.odb is a copy of 9_route.odb, without the ECO's changes"
  } | tee "$failed"
  cp "$build/9_route.odb" "$build/10_eco.odb" || exit 1
  exit 0
}
if [ -f "$build/reports/eco_failed.txt" ]; then
  fall_back "$(head -n 1 "$build/reports/eco_failed.txt")"
fi
for try in $(seq 1 "${ECO_ROUTE_TRIES:?}"); do
  log=$build/logs/eco_route_try$try.log
  echo "eco_route try $try"
  ECO_ROUTE_ROUND=1 openroad -no_init -no_splash -exit -threads "${DRT_THREADS:?}" "$(dirname "$0")/eco_route.tcl" >"$log" 2>&1
  status=$?
  if [ $status -eq 0 ]; then
    cat "$log"
    break
  fi
  tail -n 20 "$log"
  found=$(grep -oP 'DRT-1231\]?\s*Pin \K\S+(?= does not have access point)' "$log" | sort -u)
  if [ -z "$found" ]; then
    fall_back "try $try stopped (status $status) without DRT-1231; see logs/eco_route_try$try.log"
  fi
  if [ -f "$pins" ] && grep -qxF -f <(printf '%s\n' $found) "$pins"; then
    fall_back "try $try: a pin without access point again after its net was taken up: $(echo $found)"
  fi
  printf '%s\n' $found >>"$pins"
  echo "eco_route try $try: pins without access point: $found"
done
if [ $status -ne 0 ]; then
  fall_back "DRT-1231 after $ECO_ROUTE_TRIES tries; pins named: $(echo $(cat "$pins"))"
fi

last=$(( ${ECO_ROUTE_ROUNDS:?} + ${ECO_ROUTE_WIDE_ROUNDS:?} ))
round=1
violations=$(cat "$build/reports/eco_route_violations.txt") || fall_back "round 1 wrote no count of violations"
while [ "$violations" -gt 0 ] && [ $round -lt $last ]; do
  round=$((round + 1))
  log=$build/logs/eco_route_round$round.log
  echo "eco_route round $round: $violations violations left"
  if ! ECO_ROUTE_ROUND=$round openroad -no_init -no_splash -exit -threads "${DRT_THREADS:?}" \
    "$(dirname "$0")/eco_route.tcl" >"$log" 2>&1; then
    tail -n 20 "$log"
    fall_back "round $round stopped; see logs/eco_route_round$round.log"
  fi
  cat "$log"
  violations=$(cat "$build/reports/eco_route_violations.txt") || fall_back "round $round wrote no count of violations"
done
echo "eco_route: $violations violations after round $round"
cp "$build/10_eco_round$round.odb" "$build/10_eco.odb" || exit 1
rm -f "$build"/10_eco_round*.odb
