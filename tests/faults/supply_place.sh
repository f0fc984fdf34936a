#!/bin/bash
# one M8 strap of VDD moved from the SRAM row to y = 150 um, over the cell rows
fault=supply_place
source "$(dirname "$0")/lib.bash"
need $final_def

awk '/^SPECIALNETS/ { inside = 1 } /^END SPECIALNETS/ { inside = 0 }
  inside && /^    - / { net = $2 }
  inside && !done && net == "VDD" && /^ +(NEW|\+ ROUTED) M8 [0-9]+ \+ SHAPE STRIPE \( [0-9]+ [0-9]+ \) \( [0-9]+ [0-9]+ \)$/ {
    $(NF - 5) = 150000; $(NF - 1) = 150000; $0 = "      " $0; done = 1 }
  { print }' $final_def > $work/jtx.def
differs $final_def $work/jtx.def

run_check $work/jtx.def layers && status=0 || status=$?
expect_failure $status '^FAIL supply_layers: .* 1 off the grid.s layers and places \(VDD M8 at \([0-9.]+ 149\.[0-9]+\) off the SRAMs'
