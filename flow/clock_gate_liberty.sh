#!/bin/bash
# Clock gate Liberty for timing sessions

# Copy each sequential Liberty file into the output folder without the
# condition on the clock gates' clock arcs. With the scan enable held at
# 1 in shift mode, the timer drops the arc under that condition and
# stops the clock at every gate. Sign-off times with the same change.
set -e
output=$1
shift
test $# -gt 0 || { echo "clock_gate_liberty: no sequential Liberty files given"; exit 1; }
mkdir -p "$output"
condition='when : "(ENA) + (!ENA * SE)";'
for lib in "$@"; do
  # Drop the condition on the combinational arcs only. The pulse width
  # checks and the internal power groups keep theirs.
  awk -v condition="$condition" '
    index($0, condition) && previous ~ /timing_type : combinational/ { dropped++; next }
    { print; previous = $0 }
    END { print dropped + 0 > "/dev/stderr" }
  ' "$lib" > "$output/$(basename "$lib")" 2> "$output/$(basename "$lib").count"
  count=$(cat "$output/$(basename "$lib").count")
  rm "$output/$(basename "$lib").count"
  test "$count" -gt 0 || { echo "clock_gate_liberty: $lib has no clock gate condition to take out"; exit 1; }
  echo "clock_gate_liberty: $(basename "$lib"), $count conditions taken out"
done
