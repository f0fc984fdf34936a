#!/bin/bash
# one input pin D of a functional cell in the placed DEF moved onto a new net
# driven by a spare inverter
fault=spare_output_loaded
source "$(dirname "$0")/lib.bash"
need $placed_def

awk -v spare=spare_g05_3_inv0 '/^NETS [0-9]+ ;/ { $2 = $2 + 1 }
  /^NETS/ { inside = 1 }
  /^END NETS/ { if (load != "") print "    - spare_fault_load ( " spare " Y ) ( " load " D ) + USE SIGNAL ;"; inside = 0 }
  inside && load == "" && match($0, /\( [^ ()]+ D \) /) && substr($0, RSTART + 2, 6) != "spare_" {
    load = substr($0, RSTART + 2, RLENGTH - 7); $0 = substr($0, 1, RSTART - 1) substr($0, RSTART + RLENGTH)
    print load > "/dev/stderr" }
  { print }' $placed_def > $work/jtx_place.def 2> $work/load
differs $placed_def $work/jtx_place.def
echo "  $(cat $work/load)/D moved onto spare_g05_3_inv0/Y"

make --no-print-directory -f "${JTX_MAKEFILE:-Makefile}" check-spares SPARE_DEF=$work/jtx_place.def \
  SPARE_LOG=$work/spares.log > $work/check.log 2>&1 && status=0 || status=$?
expect_failure $status '^FAIL spare_outputs: 1 outputs of unused spares on a net \(spare_g05_3_inv0/Y on spare_fault_load with 1 other pins\)'
