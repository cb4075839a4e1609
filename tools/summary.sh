#!/bin/bash
# ----------------------------------------------------------------------------
# summary.sh
# Cell, flop and Vt counts of a gatesyn run
# ----------------------------------------------------------------------------

set -euo pipefail

synth_dir=$1
top=$2

for report in cells.txt results.txt slack.txt; do
  if [ ! -s "$synth_dir/$report" ]; then
    echo "summary.sh: $synth_dir/$report is missing" >&2
    exit 1
  fi
done

# Rows of cells.txt are count, area and cell name, after the line that
# holds the total.
awk -v top="$top" '
  $3 == "cells" && NF == 3 { total = $1; area = $2; listed = 1; next }
  !listed || NF != 3 { next }
  {
    count = $1; cell = $3; counted += count
    if (cell ~ /^(BUF|HB)/)                  buffers += count
    else if (cell ~ /^TIE/)                  ties += count
    if (cell ~ /^(DFF|SDF|DHL|DLL)/)         flops += count
    if (cell ~ /^ICG/)                       gates += count
    if (cell ~ /_ASAP7_75t_SL$/)             slvt += count
    else if (cell ~ /_ASAP7_75t_R$/)         rvt += count
    else if (cell ~ /_ASAP7_75t_L$/)         lvt += count
    else                                   { others[cell] += count; macro_area += $2 }
  }
  END {
    if (!listed || counted != total) {
      printf "summary.sh: cells.txt lists %d of %d cells\n", counted, total > "/dev/stderr"
      exit 1
    }
    standard = lvt + rvt + slvt
    printf "%-26s %s\n", "level", top
    printf "%-26s %d\n", "cells", total
    printf "%-26s %d\n", "logic cells (no buf, tie)", total - buffers - ties
    printf "%-26s %d\n", "buffers", buffers
    printf "%-26s %d\n", "flops and latches", flops
    printf "%-26s %d\n", "clock gates", gates
    for (cell in others) printf "%-26s %d %s\n", "other cells", others[cell], cell
    printf "%-26s %.1f\n", "area um2", area
    printf "%-26s %.1f\n", "standard cell area um2", area - macro_area
    printf "%-26s %d / %d / %d\n", "LVT / RVT / SLVT", lvt, rvt, slvt
    printf "%-26s %.1f%%\n", "SLVT share", standard ? 100 * slvt / standard : 0
  }
' "$synth_dir/cells.txt"

printf "%-26s %s\n" "worst slack ps" "$(awk '{ print $NF }' "$synth_dir/slack.txt")"
