#!/bin/bash
# the longest vertical clock segment on M5 or M7 moved to M3
fault=clock_low
source "$(dirname "$0")/lib.bash"
need $final_def

read -r line net < <(awk '/^NETS/ { inside = 1 } /^END NETS/ { inside = 0 }
  inside && /^    - / { net = $2; clock = 0 }
  inside && /\+ USE CLOCK/ { clock = 1 }
  inside && clock && /^ +(NEW|\+ ROUTED) M[57] \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)( ;)?$/ {
    split($0, field, /[()]/); split(field[2], first, " "); split(field[4], second, " ")
    span = second[2] - first[2]; if (span < 0) span = -span
    if (span > longest) { longest = span; line = NR; name = net } }
  END { print line, name }' $final_def)
[ -n "$net" ] || { echo "FAIL $fault: no clock segment on M5 or M7"; exit 1; }
awk -v line=$line 'NR == line { sub(/ M[57] /, " M3 ") } { print }' $final_def > $work/jtx.def
differs $final_def $work/jtx.def
echo "  net $net, line $line"

run_check $work/jtx.def layers && status=0 || status=$?
expect_failure $status "^FAIL clock_layers: .* from a pin of their net \\($(literal "$net") M3 "
