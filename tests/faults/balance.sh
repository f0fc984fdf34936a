#!/bin/bash
# 100 fF more on the output of a rotator register that starts the rounding
# stage (in jtx_1g2 the rounding lies in the stage into the output register)
fault=balance
source "$(dirname "$0")/lib.bash"
need $final_def $final_netlist $final_spef

register='u_rotator.g_part[0].total[15]$_DFF_P_'
net=$(awk -v register="\\$register" '$2 == register { found = 1 } found && /\.QN\(/ { print; exit }' $final_netlist \
  | sed -E 's/.*\.QN\(\\?([^ )]+) ?\).*/\1/')
[ -n "$net" ] || { echo "FAIL $fault: no QN net of $register in the netlist"; exit 1; }
spef_name=$(printf '%s' "$net" | sed -E 's/([]$.[])/\\\1/g')
echo "  net $net of $register"

awk -v name="$spef_name" -v extra=0.1 '
  !mapped && $2 == name && $1 ~ /^\*[0-9]+$/ { index_name = $1; mapped = 1 }
  $1 == "*D_NET" { inside = ($2 == index_name); if (inside) { $3 = $3 + extra; changed = 1 } }
  inside && $1 == "*CAP" { first_cap = 1; print; next }
  inside && first_cap { $3 = $3 + extra; first_cap = 0 }
  { print }
  END { if (!changed) exit 1 }' $final_spef > $work/6_final.spef \
  || { echo "FAIL $fault: net $spef_name not found in the SPEF"; exit 1; }
differs $final_spef $work/6_final.spef

run_check $final_def balance SPEF_FILE=$work/6_final.spef && status=0 || status=$?
expect_failure $status '^FAIL balance: worst adder stage .* to [0-9.]+ ps \(u_rotator (round|output)\)'
