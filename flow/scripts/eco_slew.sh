#!/bin/sh
# Slew repair after routing (eco_slew.tcl), tried up to three times. A detailed route that stops
# on DRT-1231 (a pin left without an access point) is run again from the same database with
# that pin's cell listed, so that the nets on it are routed again too.
set -u
threads=$1
pins=$FLOW_BUILD/reports/slew_access_pins.txt
: > "$pins"
for try in 1 2 3; do
  log=$FLOW_BUILD/logs/8_2_slew_try$try.log
  if openroad -exit -no_init -threads "$threads" flow/scripts/eco_slew.tcl > "$log" 2>&1; then
    cat "$log"
    exit 0
  fi
  cat "$log"
  new=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
  if [ -z "$new" ]; then
    echo "eco_slew: try $try failed without DRT-1231, see $log"
    exit 1
  fi
  echo "eco_slew: try $try stopped on DRT-1231 at: $new"
  echo "$new" >> "$pins"
done
echo "eco_slew: three tries failed"
exit 1
