#!/bin/bash
# the scan input of one flop of the routed DEF taken off its net, so that its
# chain stops there and the flops after it are on no chain
fault=chain_break
source "$(dirname "$0")/lib.bash"
need $final_def

awk '/^NETS/ { inside = 1 } /^END NETS/ { inside = 0 }
  inside && !done && /^    - .* SI \)/ {
    if (match($0, /\( [^()]+ SI \) /)) {
      print substr($0, RSTART + 2, RLENGTH - 8) > "/dev/stderr"
      $0 = substr($0, 1, RSTART - 1) substr($0, RSTART + RLENGTH); done = 1 } }
  { print }' $final_def > $work/jtx.def 2> $work/flop
differs $final_def $work/jtx.def
echo "  scan input of $(cat $work/flop) taken off its net"

run_check $work/jtx.def chains && status=0 || status=$?
expect_failure $status '^FAIL chains: [0-9]+ chains of .* scan flops stitched \(.*chain [0-9]+ ends at'
