#!/bin/bash
# one M5 strap of VDD over an SRAM moved to M4
fault=supply_layer
source "$(dirname "$0")/lib.bash"
need $final_def

awk '/^SPECIALNETS/ { inside = 1 } /^END SPECIALNETS/ { inside = 0 }
  inside && /^    - / { net = $2 }
  inside && !done && net == "VDD" && /^ +NEW M5 [0-9]+ \+ SHAPE STRIPE / { sub(/NEW M5/, "NEW M4"); done = 1 }
  { print }' $final_def > $work/jtx.def
differs $final_def $work/jtx.def

run_check $work/jtx.def layers && status=0 || status=$?
expect_failure $status '^FAIL supply_layers: .* 1 off the grid.s layers and places \(VDD M4 at '
