#!/bin/bash
# Routes the ECO's nets (eco_route.tcl). When the router stops with DRT-1231
# (a pin without access point, on a net the change did not touch), the pins
# it names are added to reports/eco_access_pins.txt and the stage runs again
# from 10_eco_place.odb, up to ECO_ROUTE_TRIES times.
set -u
build=${BUILD_DIR:?}
pins=$build/reports/eco_access_pins.txt
rm -f "$pins"
for try in $(seq 1 "${ECO_ROUTE_TRIES:?}"); do
  log=$build/logs/eco_route_try$try.log
  echo "eco_route try $try"
  openroad -no_init -no_splash -exit -threads "${DRT_THREADS:?}" "$(dirname "$0")/eco_route.tcl" >"$log" 2>&1
  status=$?
  if [ $status -eq 0 ]; then
    cat "$log"
    exit 0
  fi
  tail -n 20 "$log"
  found=$(grep -oP 'DRT-1231\]?\s*Pin \K\S+(?= does not have access point)' "$log" | sort -u)
  if [ -z "$found" ]; then
    echo "eco_route try $try failed (status $status) without DRT-1231"
    exit 1
  fi
  if [ -f "$pins" ] && grep -qxF -f <(printf '%s\n' $found) "$pins"; then
    echo "eco_route try $try: a pin without access point again after its net was taken up: $found"
    exit 1
  fi
  printf '%s\n' $found >>"$pins"
  echo "eco_route try $try: pins without access point: $found"
done
echo "eco_route: DRT-1231 after $ECO_ROUTE_TRIES tries"
exit 1
