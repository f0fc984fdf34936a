#!/bin/bash
# one M3 segment of a signal net in the routed DEF moved to M8
fault=signal_above_m7
source "$(dirname "$0")/lib.bash"
need $final_def

awk '/^NETS/ { inside = 1 } /^END NETS/ { inside = 0 }
  inside && /^    - / { net = $2; clock = 0 }
  inside && /\+ USE CLOCK/ { clock = 1 }
  inside && !done && !clock && /^ +NEW M3 \( [0-9]+ [0-9]+ \) \( [0-9*]+ [0-9*]+ \)( ;)?$/ {
    sub(/NEW M3/, "NEW M8"); done = 1; print net > "/dev/stderr" }
  { print }' $final_def > $work/jtx.def 2> $work/net
differs $final_def $work/jtx.def
net=$(cat $work/net)
echo "  net $net"

run_check $work/jtx.def layers && status=0 || status=$?
expect_failure $status "^FAIL signal_layers: .* 1 above M7 \\($(literal "$net") M8\\)"
