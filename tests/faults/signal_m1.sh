#!/bin/bash
# one M2 segment of a signal net, longer than 1 um, moved to M1
fault=signal_m1
source "$(dirname "$0")/lib.bash"
need $final_def

awk '/^NETS/ { inside = 1 } /^END NETS/ { inside = 0 }
  inside && /^    - / { net = $2; clock = 0 }
  inside && /\+ USE CLOCK/ { clock = 1 }
  inside && !done && !clock && /^ +NEW M2 \( [0-9]+ [0-9]+ \) \( [0-9]+ \* \)( ;)?$/ {
    length_x = $8 - $4; if (length_x < 0) length_x = -length_x
    if (length_x > 1000) { sub(/NEW M2/, "NEW M1"); done = 1; print net > "/dev/stderr" } }
  { print }' $final_def > $work/jtx.def 2> $work/net
differs $final_def $work/jtx.def
net=$(cat $work/net)
echo "  net $net"

run_check $work/jtx.def layers && status=0 || status=$?
expect_failure $status "^FAIL signal_layers: .* 1 on M1 off the pins \\($(literal "$net") at "
