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
here=$(cd "$(dirname "$0")" && pwd)

# ============================================================================
# Flattened copy with the clock gates kept as cells
# ============================================================================

# The design's own assertions are removed, so that only the miter's
# output comparison and the macro model's address checks are proved.
macro="$here/fakeregfile_128x64.sv"
TMPDIR=/tmp yosys -q -l "$log" -p "
read_slang $files $macro tb/ICGx2_ASAP7_75t_L.sv --top $top \
  --blackboxed-module ICGx2_ASAP7_75t_L --blackboxed-module fakeregfile_128x64
hierarchy -top $top
chformal -remove
delete =fakeregfile_128x64
setparam -unset WORDS t:fakeregfile_128x64
read_slang $rtl/rob_pkg.sv $macro --top fakeregfile_128x64
hierarchy -top $top
proc
flatten
opt_clean
write_rtlil ${out%.il}.gated.il
"

# ============================================================================
# One clock
# ============================================================================

case $top in
  rob_slice) clocks='\clk' ;;
  rob)       clocks='\clk \reg_clk' ;;
esac
# shellcheck disable=SC2086
python3 "$here/rtlil_edit.py" enables "${out%.il}.gated.il" "${out%.il}.enables.il" $clocks | tee -a "$log"

# Undefined constants of unassigned branches become zero in both copies
# alike, and so do the power-up values of registers and macro words.
TMPDIR=/tmp yosys -q -l "$log.2" -p "
read_rtlil ${out%.il}.enables.il
delete =ICGx2_ASAP7_75t_L
hierarchy -top $top
memory_collect
setundef -zero -init -params
opt_clean
rename $top $name
stat
write_rtlil $out
"
cat "$log.2" >> "$log"
rm -f "$log.2"
