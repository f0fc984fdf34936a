#!/bin/bash
# one lane register of the placed DEF given 30 loads
fault=fanout
source "$(dirname "$0")/lib.bash"
need $placed_def

DEF_FILE=$placed_def BAD_DEF=$work/jtx_place.def LOADS=30 PLATFORM_DIR=$platform \
  openroad -no_init -no_splash -exit tests/faults/fanout.tcl > $work/build.log 2>&1 \
  || { tail -5 $work/build.log; echo "FAIL $fault: the bad DEF was not built"; exit 1; }
read -r _ register < <(grep '^REGISTER' $work/build.log)
echo "  $register given 30 loads"

run_check $work/jtx_place.def fanout FANOUT_REPORT=$work/fanout.rpt && status=0 || status=$?
need $work/fanout.rpt
awk -v register="$register" '$1 == 30 && $3 == register { found = 1 } END { exit !found }' $work/fanout.rpt \
  || { echo "FAIL $fault: $register is not listed with 30 loads"; exit 1; }
expect_failure $status '^FAIL fanout: [0-9]+ of [0-9]+ datapath registers drive more than 24 loads'
