#!/bin/sh
# Plants one of the one-line slice faults that the own check slice_ports must
# catch, and that the sign-off bench, which runs the slice inside the top at
# the default QUEUE_DEPTH, does not.
#
#   plant_slice_fault.sh FAULT          edits the RTL file in place (for a
#                                       [[fault]] of the sign-off configuration,
#                                       which plants it in a copy of the project)
#   plant_slice_fault.sh FAULT FOLDER   writes a copy into FOLDER and prints
#                                       RTL=COPY for scripts/slice_ports.py --replace
#
# Faults:
#   ready_in_reset  fidx_slice.sv: bc_ready takes 1 instead of 0 in reset
#   count_width     fidx_slice_bank_queue.sv: COUNT_WIDTH is $clog2(DEPTH + 0),
#                   one bit short when DEPTH is a power of two
set -eu
fault=$1
folder=${2:-}
case $fault in
  ready_in_reset)
    file=rtl/slice/fidx_slice.sv
    script='/if (!core_rst_n) begin/,/end else begin/s/bc_ready <= 1\(.\)b0;/bc_ready <= 1\1b1;/' ;;
  count_width)
    file=rtl/slice/fidx_slice_bank_queue.sv
    script='s/localparam int COUNT_WIDTH = \$clog2(DEPTH + 1)/localparam int COUNT_WIDTH = $clog2(DEPTH + 0)/' ;;
  *)
    echo "unknown fault $fault" >&2
    exit 2 ;;
esac
if [ -n "$folder" ]; then
  mkdir -p "$folder"
  out=$folder/$(basename "$file")
else
  out=$(mktemp)
fi
sed "$script" "$file" > "$out"
if [ "$(diff "$file" "$out" | grep -c '^[<>]')" -ne 2 ]; then
  echo "fault $fault: the edit did not change exactly one line of $file" >&2
  exit 1
fi
if [ -n "$folder" ]; then
  echo "$file=$out"
else
  cat "$out" > "$file"
  rm -f "$out"
fi
