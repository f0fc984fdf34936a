#!/bin/bash
# every cell of the grid island g05_3 in the placed DEF moved 10 um east
fault=spare_island_moved
source "$(dirname "$0")/lib.bash"
need $placed_def

awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 }
  inside && $2 ~ /^spare_g05_3_/ && $5 == "FIXED" && $6 == "(" { $7 = $7 + 10000; $0 = "    " $0 }
  { print }' $placed_def > $work/jtx_place.def
differs $placed_def $work/jtx_place.def

make --no-print-directory -f "${JTX_MAKEFILE:-Makefile}" check-spares SPARE_DEF=$work/jtx_place.def \
  SPARE_LOG=$work/spares.log > $work/check.log 2>&1 && status=0 || status=$?
expect_failure $status '^FAIL spare_places: .* 1 not \(g05_3 (9\.9|10\.0)[0-9] um from \(137\.50 87\.50\), more than 6\)'
