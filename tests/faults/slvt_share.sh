#!/bin/bash
# RVT logic cells of the routed DEF turned SLVT until 33% of the cells are SLVT
fault=slvt_share
source "$(dirname "$0")/lib.bash"
need $final_def

logic='$3 !~ /^(FILLER|DECAP|TAPCELL)/ && $3 ~ /_ASAP7_75t_(L|R|SL)$/'
read -r total slvt < <(awk "/^COMPONENTS/,/^END COMPONENTS/ { if (\$1 == \"-\" && $logic) { total++; if (\$3 ~ /_SL\$/) slvt++ } }
  END { print total, slvt + 0 }" $final_def)
swap=$(( (total * 33 + 99) / 100 - slvt ))
awk -v swap=$swap "/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 }
  inside && \$1 == \"-\" && $logic && \$3 ~ /_R\$/ && swap > 0 { sub(/_ASAP7_75t_R /, \"_ASAP7_75t_SL \"); swap-- }
  { print }" $final_def > $work/jtx.def
differs $final_def $work/jtx.def

run_check $work/jtx.def slvt && status=0 || status=$?
expect_failure $status '^FAIL slvt_share: [0-9]+ of [0-9]+ standard cells are SLVT, 3[3-9]\.[0-9]%'
