#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# netlist.sh
# Flattened netlist of one RTL copy for the miter
# ----------------------------------------------------------------------------

# usage: netlist.sh RTL_DIR TOP NAME OUT.il
set -euo pipefail

rtl=$1
top=$2
name=$3
out=$4

case $top in
  rob_slice) units="rob_pkg rob_sync rob_clock_gate rob_sram_128x64 rob_slot_status rob_fault_drain rob_window rob_slice" ;;
  rob)       units="rob_pkg rob_sync rob_clock_gate rob_sram_128x64 rob_slot_status rob_fault_drain rob_window rob_slice rob_io rob_pointers rob_flush_mask rob_retire rob_regport rob" ;;
  *)         echo "netlist: no file list for $top" >&2; exit 1 ;;
esac

files=""
for unit in $units; do
  files="$files $rtl/$unit.sv"
done

mkdir -p "$(dirname "$out")"
log=${out%.il}.log

# The design's own assertions are removed, so that only the miter's
# output comparison is proved. Undefined constants of unassigned branches
# become zero in both copies alike, and so do the power-up values of
# registers and macro words.
TMPDIR=/tmp yosys -q -l "$log" -p "
read_slang $files tb/fakeregfile_128x64.sv tb/ICGx2_ASAP7_75t_L.sv --top $top
hierarchy -top $top
proc
flatten
chformal -remove
memory_collect
setundef -zero -init -params
opt_clean
rename $top $name
stat
write_rtlil $out
"

