#!/bin/sh
# usage: plant_faults.sh SETTINGS SDC TARGET_CHECK FLOW_DATABASE PLACED_DATABASE
# Plants each fault in a copy of a database, the SDC or the settings, and
# expects the check to fail with the named message. The clean inputs must pass.
settings=$1
sdc=$2
target_check=$3
flow_db=$4
placed_db=$5
work=$(dirname "$placed_db")/faults
mkdir -p "$work"
missed=0

run_check() {
  # check, database, log, then VAR=VALUE pairs for the environment
  check=$1 db=$2 log=$3
  shift 3
  if [ "$check" = flow ]; then
    env FLOW_SETTINGS="$settings" CHECK_DB="$db" CHECK_MODE=func "$@" \
      openroad -exit -no_init flow/common/check_flow.tcl > "$log" 2>&1
  else
    env FLOW_SETTINGS="$settings" CHECK_DB="$db" "$@" \
      openroad -exit -no_init "$target_check" > "$log" 2>&1
  fi
}

expect_failure() {
  # name, check, expected words, database, then VAR=VALUE pairs
  name=$1 check=$2 words=$3 db=$4
  shift 4
  if run_check "$check" "$db" "$work/$name.log" "$@"; then
    echo "missed: $name passes the $check check"
    missed=$((missed + 1))
  elif grep "^FAIL:" "$work/$name.log" | grep -q "$words"; then
    echo "caught: $name ($(grep -m1 "^FAIL:" "$work/$name.log" | grep "$words" || grep "^FAIL:.*$words" "$work/$name.log" | head -1))"
  else
    echo "missed: $name fails the $check check without '$words' (see $work/$name.log)"
    missed=$((missed + 1))
  fi
}

plant() {
  FAULT=$1 FAULT_SOURCE=$2 FAULT_TARGET="$work/$1.odb" \
    openroad -exit -no_init flow/common/plant_fault.tcl > "$work/$1.plant.log" 2>&1 ||
    { echo "plant_faults: could not plant $1"; exit 1; }
}

if ! run_check flow "$flow_db" "$work/clean_flow.log" ||
   ! run_check targets "$placed_db" "$work/clean_targets.log"; then
  echo "plant_faults: the clean databases fail a check (see $work/clean_*.log)"
  exit 1
fi

sed '/set_output_delay .*-max/d' "$sdc" > "$work/unconstrained.sdc"
expect_failure unconstrained_endpoint flow "no setup path" "$flow_db" CHECK_SDC="$work/unconstrained.sdc"
sed 's/get_ports {core_rst_n dr_ready/get_ports {core_rst_n dr_ready_q/' "$sdc" > "$work/unmatched.sdc"
expect_failure unmatched_constraint flow "matches nothing" "$flow_db" CHECK_SDC="$work/unmatched.sdc"

for fault in macro_overlap macro_off_track macro_outside_core supply_open; do
  plant $fault "$flow_db"
done
for fault in cell_in_channel pin_off_edge macro_turned chain_broken; do
  plant $fault "$placed_db"
done
expect_failure macro_overlap flow "overlaps" "$work/macro_overlap.odb"
expect_failure macro_off_track flow "off the routing tracks" "$work/macro_off_track.odb"
expect_failure macro_outside_core flow "leaves the core" "$work/macro_outside_core.odb"
expect_failure supply_open flow "supply pins are not connected" "$work/supply_open.odb"
expect_failure cell_in_channel targets "keep-out" "$work/cell_in_channel.odb"
expect_failure pin_off_edge targets "south edge" "$work/pin_off_edge.odb"
expect_failure macro_turned targets "face" "$work/macro_turned.odb"
expect_failure chain_broken targets "chain" "$work/chain_broken.odb"

sed 's/^set target_utilization .*/set target_utilization 0.40/' "$settings" > "$work/utilization.tcl"
expect_failure utilization targets "utilization" "$placed_db" FLOW_SETTINGS="$work/utilization.tcl"
sed 's/^set max_routing_layer .*/set max_routing_layer M7/' "$settings" > "$work/layers.tcl"
expect_failure routing_layers targets "routing layers" "$placed_db" FLOW_SETTINGS="$work/layers.tcl"

if [ $missed -gt 0 ]; then
  echo "plant_faults: $missed faults were missed"
  exit 1
fi
echo "plant_faults: every planted fault was caught"
