#!/bin/bash
# A second spare flop of the revision-1 layout is put on the clock leaf that
# the change list gives the used one, so that it is clocked and on no chain
# while the list does not name it.
fault=rev1_spare_clock_leaf
source "$(dirname "$0")/../lib.bash"
changes=${ECO_CHANGES:-eco/${JTX_GRADE:-jtx}_rev1.eco}
need $final_def $changes

read -r used leaf < <(sed -n -E 's|^connect +(spare_[A-Za-z0-9_]+_dff[0-9]+)/CLK +([^ ]+).*|\1 \2|p' $changes)
[ -n "$leaf" ] || { echo "FAIL $fault: $changes clocks no spare flop"; exit 1; }
flop=spare_g05_3_dff0
[ $flop != "$used" ] || flop=spare_g06_3_dff0

move_pin $final_def $work/jtx.def "$flop CLK" "" "$leaf" \
  || { echo "FAIL $fault: $flop/CLK or $leaf not found in $final_def"; exit 1; }
differs $final_def $work/jtx.def
echo "  $flop/CLK moved from its tie-low to $leaf, beside $used"

run_check $work/jtx.def chains ECO_CHANGES=$changes && status=0 || status=$?
expect_failure $status "^FAIL off_chain: .*[0-9]+ unexpected \($(literal $flop) clocked by clk_core"
