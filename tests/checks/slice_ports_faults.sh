#!/bin/bash
# The own check slice_ports on the clean RTL and on the two one-line faults of
# tests/checks/plant_slice_fault.sh, at QUEUE_DEPTH 6, 8 and 16. The clean run
# must pass. ready_in_reset must fail at every depth on bc_ready after a reset
# edge. count_width must fail at 8 and 16 on a drained word; at 6 it changes
# nothing, since $clog2(6) and $clog2(7) are both 3, and that depth must pass.
# Exits non-zero when any of these does not hold.
set -u
work=${1:-build/checks/slice_ports_faults}
threads=${SLICE_PORTS_THREADS:-1}
status=0
rm -rf "$work"
mkdir -p "$work"

# LOG DEPTH PATTERN: the per-depth line of the check's log matches
depth_line() {
  grep -E "^depth $2: " "$1" | grep -q -e "$3"
}

python3 scripts/slice_ports.py --work "$work/clean" --threads "$threads" > "$work/clean.log" 2>&1
code=$?
line=$(grep -m1 '^CHECK ' "$work/clean.log")
if [ $code -eq 0 ] && [ "$(echo "$line" | awk '{print $3}')" = PASS ]; then
  echo "DEMO slice_ports_clean passed as it must: $line"
else
  echo "DEMO slice_ports_clean did not pass on the clean RTL (exit $code): ${line:-no CHECK line}"
  status=1
fi

for fault in ready_in_reset count_width; do
  if ! replace=$(sh tests/checks/plant_slice_fault.sh "$fault" "$work/$fault/rtl"); then
    echo "DEMO slice_ports_$fault could not be planted"
    status=1
    continue
  fi
  log=$work/$fault.log
  python3 scripts/slice_ports.py --work "$work/$fault" --threads "$threads" --replace "$replace" > "$log" 2>&1
  code=$?
  line=$(grep -m1 '^CHECK ' "$log")
  caught=1
  if [ $code -eq 0 ] || [ "$(echo "$line" | awk '{print $3}')" != FAIL ]; then
    caught=0
  fi
  case $fault in
    ready_in_reset)
      for depth in 6 8 16; do
        depth_line "$log" $depth "after a reset edge: bc_ready 1" || caught=0
        depth_line "$work/clean.log" $depth "after a reset edge" && caught=0
      done ;;
    count_width)
      for depth in 8 16; do
        depth_line "$log" $depth "ERROR .*drain word" || caught=0
      done
      depth_line "$log" 6 "records, .* markers" || caught=0 ;;
  esac
  if [ $caught -eq 1 ]; then
    echo "DEMO slice_ports_$fault failed as it must: $line"
  else
    echo "DEMO slice_ports_$fault was not caught as stated (exit $code): ${line:-no CHECK line}, see $log"
    status=1
  fi
  grep -E '^depth [0-9]+: ' "$log" | sed "s/^/  $fault /"
done
exit $status
