#!/bin/bash
# one input of a spare NAND in the placed DEF taken off its island's tie net
fault=spare_input_open
source "$(dirname "$0")/lib.bash"
need $placed_def

awk -v pin='( spare_g05_3_nand1 B ) ' '/^NETS/ { inside = 1 } /^END NETS/ { inside = 0 }
  inside && !done && (at = index($0, pin)) { $0 = substr($0, 1, at - 1) substr($0, at + length(pin)); done = 1 }
  { print }' $placed_def > $work/jtx_place.def
differs $placed_def $work/jtx_place.def

make --no-print-directory -f "${JTX_MAKEFILE:-Makefile}" check-spares SPARE_DEF=$work/jtx_place.def \
  SPARE_LOG=$work/spares.log > $work/check.log 2>&1 && status=0 || status=$?
expect_failure $status "^FAIL spare_inputs: 1 inputs of unused spares .*\(spare_g05_3_nand1/B on ''\)"
