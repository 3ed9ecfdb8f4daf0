#!/bin/bash
set -u

checks_build=${CHECKS_BUILD:-build/checks}
work=$checks_build/demo
slice_netlist=${SLICE_NETLIST:-build/slice/6_final.v}
slice_chains=${SLICE_CHAINS:-build/slice/scan_chains.txt}
slice_db=${SLICE_DB:-build/slice/6_final.odb}
slice_placed_db=${SLICE_PLACED_DB:-build/slice/3_place.odb}
top_db=${TOP_DB:-build/top/6_final.odb}
top_netlist=${TOP_NETLIST:-build/top/6_final.v}
slice_spef=${SLICE_SPEF:-build/slice/6_final.spef}
top_spef=${TOP_SPEF:-build/top/6_final.spef}
status=0
rm -rf "$work"
mkdir -p "$work"

# the command must exit non-zero with a CHECK ... FAIL line and a line that
# matches the pattern, which the clean input must not print
expect_fail() {
  local name=$1
  local pattern=$2
  local clean_log=$3
  shift 3
  "$@" > "$work/$name.log" 2>&1
  local code=$?
  local line
  line=$(grep -m1 '^CHECK ' "$work/$name.log")
  if [ -n "$clean_log" ] && grep -q -e "$pattern" "$clean_log"; then
    echo "DEMO $name is not shown: the clean input already prints '$pattern'"
    status=1
  elif [ $code -ne 0 ] && [ "$(echo "$line" | awk '{print $3}')" = FAIL ] && grep -q -e "$pattern" "$work/$name.log"; then
    echo "DEMO $name failed as it must: $line"
  else
    echo "DEMO $name was not caught (exit $code): ${line:-no CHECK line}"
    status=1
  fi
}

# the clean input must pass
expect_pass() {
  local name=$1
  shift
  "$@" > "$work/$name.log" 2>&1
  local code=$?
  local line
  line=$(grep -m1 '^CHECK ' "$work/$name.log")
  if [ $code -eq 0 ] && [ "$(echo "$line" | awk '{print $3}')" = PASS ]; then
    echo "DEMO $name passed as it must: $line"
  else
    echo "DEMO $name did not pass on the clean input (exit $code): ${line:-no CHECK line}"
    status=1
  fi
}

# for a script without a CHECK line: a non-zero exit and a line that matches
expect_error() {
  local name=$1
  local pattern=$2
  shift 2
  "$@" > "$work/$name.log" 2>&1
  local code=$?
  local line
  line=$(grep -m1 -e "$pattern" "$work/$name.log")
  if [ $code -ne 0 ] && [ -n "$line" ]; then
    echo "DEMO $name failed as it must: $line"
  else
    echo "DEMO $name was not caught (exit $code): $(tail -1 "$work/$name.log")"
    status=1
  fi
}

# scan shift: one flop's scan input tied low in a copy of the slice netlist
if [[ $slice_netlist == *.odb ]]; then
  printf 'read_db %s\nwrite_verilog %s\n' "$slice_netlist" "$work/slice.v" > "$work/write_netlist.tcl"
  openroad -exit -no_init "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
  slice_netlist=$work/slice.v
fi
expect_pass scan_shift_clean python3 scripts/scan_shift.py --level slice --netlist "$slice_netlist" \
  --chains "$slice_chains" --work "$work/scan_clean"
python3 tests/checks/cut_scan_in.py "$slice_netlist" "$slice_chains" "$work/slice_cut.v" --chain 1
expect_fail scan_shift_cut "chains 1 broken" "" python3 scripts/scan_shift.py --level slice --netlist "$work/slice_cut.v" \
  --chains "$slice_chains" --work "$work/scan_cut"

# scan noise: scan_in leaks into the slice's input register in a copy of the
# RTL, and one scan flop's SE is tied high in a copy of the slice netlist
expect_pass scan_noise_rtl_clean python3 scripts/scan_noise.py --level rtl --work "$work/noise_rtl_clean"
sed 's/in_src <= bc_src;/in_src <= bc_src ^ (128'"'"'(scan_in[0]) << 16);/' rtl/slice/fidx_slice.sv \
  > "$work/fidx_slice.sv"
if cmp -s rtl/slice/fidx_slice.sv "$work/fidx_slice.sv"; then
  echo "DEMO scan_noise_rtl_leak could not route scan_in into in_src"
  status=1
else
  expect_fail scan_noise_rtl_leak "outputs differ" "$work/scan_noise_rtl_clean.log" \
    python3 scripts/scan_noise.py --level rtl --work "$work/noise_rtl" \
    --replace "rtl/slice/fidx_slice.sv=$work/fidx_slice.sv"
fi
expect_pass scan_noise_gates_clean python3 scripts/scan_noise.py --level gates --netlist "$top_netlist" \
  --slice-netlist "$slice_netlist" --work "$work/noise_gates_clean"
python3 tests/checks/tie_scan_enable.py "$slice_netlist" "$slice_chains" "$work/slice_se_high.v" --chain 0
expect_fail scan_noise_se_high "outputs differ" "$work/scan_noise_gates_clean.log" \
  python3 scripts/scan_noise.py --level gates --netlist "$top_netlist" --slice-netlist "$work/slice_se_high.v" \
  --work "$work/noise_gates"

# reset: the drain's dr_valid loses its reset
expect_pass reset_clean python3 scripts/reset_xcheck.py --work "$work/reset_clean"
sed '/if (!rst_n) begin/,/end else/{/dr_valid <= 1.b0;/d}' rtl/slice/fidx_slice_drain.sv > "$work/fidx_slice_drain.sv"
if cmp -s rtl/slice/fidx_slice_drain.sv "$work/fidx_slice_drain.sv"; then
  echo "DEMO reset_no_reset could not remove the reset of dr_valid"
  status=1
else
  expect_fail reset_no_reset "X at .*dr_valid" "" python3 scripts/reset_xcheck.py --work "$work/reset" \
    --replace "rtl/slice/fidx_slice_drain.sv=$work/fidx_slice_drain.sv"
fi

# reset skew: the read side decides on its hold flop alone, which then
# takes the reset one edge late
expect_pass reset_skew_clean python3 scripts/reset_skew.py --work "$work/reset_skew_clean"
sed 's/assign held = !read_rst_n || read_held;/assign held = read_held;/' rtl/top/fidx_index_fifo.sv \
  > "$work/fidx_index_fifo.sv"
if cmp -s rtl/top/fidx_index_fifo.sv "$work/fidx_index_fifo.sv"; then
  echo "DEMO reset_skew_flop_only could not take the reset term out of held"
  status=1
else
  expect_fail reset_skew_flop_only "read_held skewed" "$work/reset_skew_clean.log" \
    python3 scripts/reset_skew.py --work "$work/reset_skew" \
    --replace "rtl/top/fidx_index_fifo.sv=$work/fidx_index_fifo.sv"
fi

# slice ports: the clean RTL and two one-line faults of the slice, at
# QUEUE_DEPTH 6, 8 and 16
bash tests/checks/slice_ports_faults.sh "$work/slice_ports" || status=1

# targets: planted databases, a tighter utilization and a missing database
TARGETS_LEVEL=slice TARGETS_DB=$slice_db openroad -exit -no_init scripts/targets.tcl > "$work/targets_slice_clean.log" 2>&1
TARGETS_LEVEL=top TARGETS_DB=$top_db openroad -exit -no_init scripts/targets.tcl > "$work/targets_top_clean.log" 2>&1
for fault in channel hold slvt; do
  case $fault in
    channel) level=top; database=$top_db; pattern="FAIL: channel from" ;;
    hold) level=slice; database=$slice_db; pattern="FAIL: hold buffers take" ;;
    slvt) level=slice; database=$slice_db; pattern="FAIL: SLVT share" ;;
  esac
  PLANT_FAULT=$fault PLANT_DB=$database PLANT_OUT=$work/plant_$fault.odb \
    openroad -exit -no_init tests/checks/plant_targets.tcl > "$work/plant_$fault.log" 2>&1
  grep '^plant:' "$work/plant_$fault.log"
  expect_fail "targets_$fault" "$pattern" "$work/targets_${level}_clean.log" \
    env TARGETS_LEVEL=$level TARGETS_DB="$work/plant_$fault.odb" openroad -exit -no_init scripts/targets.tcl
done
expect_fail targets_utilization "FAIL: utilization .* outside 37.0% to 43.0%" "" \
  env TARGETS_LEVEL=slice TARGETS_DB="$slice_db" TARGETS_UTILIZATION=40 openroad -exit -no_init scripts/targets.tcl
expect_fail targets_missing "FAIL: no database" "" \
  env TARGETS_LEVEL=top TARGETS_DB="$work/missing.odb" openroad -exit -no_init scripts/targets.tcl

# latency: a report over the limit and one without the figure
printf '{"checks": {"bench": {"status": "pass"}}, "figures": {"bench_latency_cycles": 10.0}}\n' > "$work/late.json"
printf '{"checks": {"bench": {"status": "pass"}}, "figures": {}}\n' > "$work/no_figure.json"
expect_fail latency_late "FAIL 10 cycles" "" python3 scripts/latency.py --report "$work/late.json"
expect_fail latency_no_figure "no bench_latency_cycles" "" python3 scripts/latency.py --report "$work/no_figure.json"

# clock: the placed slice, whose clock net has no tree, and a missing SPEF
expect_fail clock_no_tree "FAIL: register clock-pin slew" "" python3 scripts/clock.py --level slice \
  --db "$slice_placed_db" --settings flow/fidx_slice/settings.tcl --corners tt --work "$work/clock"
expect_fail clock_no_spef "missing .*spef" "" python3 scripts/clock.py --level slice \
  --db "$slice_db" --settings flow/fidx_slice/settings.tcl --spef "$work/missing.spef" --corners tt \
  --work "$work/clock"

# flat timing: one loaded net left out of the slice's SPEF, in shift mode at SS,
# where the clean input passes
flat_inputs=(FLAT_SESSIONS=ss:shift CHECK_SLICE_NETLIST="$slice_netlist" CHECK_SLICE_SPEF="$slice_spef" CHECK_TOP_SPEF="$top_spef")
expect_pass flat_timing_clean make --no-print-directory check-flat-timing "${flat_inputs[@]}" \
  CHECKS_BUILD="$work/flat_clean"
python3 tests/checks/cut_spef_net.py "$slice_spef" "$work/slice_cut.spef"
expect_fail flat_timing_cut "loaded nets without parasitics: 6" "$work/flat_timing_clean.log" \
  make --no-print-directory check-flat-timing "${flat_inputs[@]}" CHECK_SLICE_SPEF="$work/slice_cut.spef" \
  CHECKS_BUILD="$work/flat_cut"
python3 tests/checks/cut_spef_net.py --load "$slice_spef" "$work/slice_cut_load.spef"
expect_fail flat_timing_cut_load "nets whose parasitics miss a load: 6" "$work/flat_timing_clean.log" \
  make --no-print-directory check-flat-timing "${flat_inputs[@]}" CHECK_SLICE_SPEF="$work/slice_cut_load.spef" \
  CHECKS_BUILD="$work/flat_cut_load"

# clock wires: the slice against itself, and against copies with one clock
# net's rule taken off or its wire destroyed
expect_pass clock_wires_same env CLOCK_WIRES_LEVEL=slice CLOCK_WIRES_START="$slice_db" CLOCK_WIRES_FINAL="$slice_db" \
  openroad -exit -no_init scripts/clock_wires.tcl
for alter in rule wire; do
  ALTER=$alter ALTER_DB="$slice_db" ALTER_OUT="$work/clock_$alter.odb" \
    openroad -exit -no_init tests/checks/alter_clock_wire.tcl > "$work/alter_$alter.log" 2>&1
  grep '^alter:' "$work/alter_$alter.log"
  expect_fail "clock_wires_$alter" "clock nets differ" "$work/clock_wires_same.log" \
    env CLOCK_WIRES_LEVEL=slice CLOCK_WIRES_START="$slice_db" CLOCK_WIRES_FINAL="$work/clock_$alter.odb" \
    openroad -exit -no_init scripts/clock_wires.tcl
done

# gate on the summaries
bash tests/checks/verdicts.sh "$work/verdicts" || status=1

# drain proof: active dropped at any issue, so that clearing can outlive it
expect_pass drain_proof_clean python3 scripts/prove_drain.py --work "$work/drain_proof_clean"
mkdir -p "$work/drain_bad"
cp -r rtl "$work/drain_bad/"
sed -i 's/if (issue \&\& (word_kind == DR_TRAILER)) begin/if (issue) begin/' \
  "$work/drain_bad/rtl/slice/fidx_slice_drain.sv"
expect_fail drain_proof_bad "proof not finished" "$work/drain_proof_clean.log" \
  python3 scripts/prove_drain.py --rtl-root "$work/drain_bad" --work "$work/drain_proof_bad"

# Rev B exposure: the top's SPEF given for the slice, and the slice's SPEF
# without a loaded net
expect_error exposure_wrong_spef "^EXPOSURE FAIL .*is not the SPEF of fidx_slice" python3 scripts/revb_exposure.py \
  --levels slice --slice-db "$slice_db" --slice-spef "$top_spef" --work "$work/exposure_wrong"
expect_error exposure_cut_net "^EXPOSURE FAIL .*loaded nets without parasitics" python3 scripts/revb_exposure.py \
  --levels slice --slice-db "$slice_db" --slice-spef "$work/slice_cut.spef" --work "$work/exposure_cut"

exit $status
