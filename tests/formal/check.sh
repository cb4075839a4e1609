#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check.sh
# One miter job: cover, PDR and BMC in ABC
# ----------------------------------------------------------------------------

# usage: check.sh JOB_DIR TOP GROUPS RESET_AGAIN COVER_SECONDS PDR_SECONDS BMC_SECONDS
# JOB_DIR holds gold.il and gate.il. The job's cover terms are read from
# covers.txt beside this script. The verdict lines of the job are in
# JOB_DIR/result.txt.
set -euo pipefail

job=$1
top=$2
groups=$3
reset_again=$4
cover_seconds=$5
pdr_seconds=$6
bmc_seconds=$7

here=$(cd "$(dirname "$0")" && pwd)
name=$(basename "$job")
frames=400

parameters=""
[ "$top" = rob_slice ] && parameters="-set RESET_AGAIN $reset_again"

# ============================================================================
# Miter, one solver step a cycle
# ============================================================================

TMPDIR=/tmp yosys -q -l "$job/build.log" -p "
read_rtlil $job/gold.il
read_rtlil $job/gate.il
read_verilog -formal -sv $here/${top}_env.sv
read_verilog -formal -sv $here/${top}_miter.sv
chparam -set GROUPS $groups $parameters ${top}_miter
prep -top ${top}_miter
flatten
chformal -lower
memory_map -formal
opt_clean
write_rtlil $job/miter.il
"

# Every register is on the one clock, so each becomes an AIGER latch and
# the clock input is left unused. Assumptions become AIGER constraints.
aig() {
  TMPDIR=/tmp yosys -q -l "$1.log" -p "
read_rtlil $2
async2sync
setundef -zero -init
setundef -undriven -anyseq
opt -fast
techmap
opt -fast
simplemap
dffunmap
setundef -zero
aigmap
opt_clean
stat
write_aiger -I -B -zinit -no-startoffset -map $1.aim $1.aig
"
}

aig "$job/miter" "$job/miter.il"

terms=$(awk -v name="$name" '$1 == name { $1 = ""; print }' "$here/covers.txt")
if [ -z "$terms" ]; then
  echo "check: no cover for $name in covers.txt" >&2
  exit 1
fi
TMPDIR=/tmp yosys -q -p "read_rtlil $job/miter.il; chformal -remove -assert; write_rtlil $job/cover.pre.il"
# shellcheck disable=SC2086
python3 "$here/rtlil_edit.py" cover "$job/cover.pre.il" "$job/cover.il" $terms
aig "$job/cover" "$job/cover.il"

# ============================================================================
# Solvers
# ============================================================================

# The rules are folded into the property (fold), so that a trace counts
# only while every assumption has held. The registers that the two copies
# share are then merged by register correspondence (scorr), which is
# sound for the folded property and leaves the logic that the mutant
# changes. The cover runs on the same reduction.
abc=yosys-abc
prepare="fold; orpos; strash; scorr"

# The top's miter is too large for scorr to finish within the PDR limit,
# so it takes the faster and weaker &scorr.
[ "$top" = rob ] && prepare="fold; orpos; strash; &get; &scorr; &put"

# The reduced AIG's only output is constant 0 when the correspondence
# alone proves it, and PDR then reports nothing useful.
constant_zero() {
  [ -f "$1" ] && python3 - "$1" <<'EOF'
import sys
with open(sys.argv[1], "rb") as handle:
    header = handle.readline().split()
    latches, outputs = int(header[3]), int(header[4])
    for _ in range(latches):
        handle.readline()
    lines = [handle.readline().strip() for _ in range(outputs)]
sys.exit(0 if outputs == 1 and lines[0] == b"0" else 1)
EOF
}

start=$(date +%s)
timeout $((cover_seconds + 60)) $abc -c "read_aiger $job/cover.aig; $prepare; bmc3 -F $frames -T $cover_seconds -v; write_cex -n $job/cover_cex.txt" > "$job/cover.log" 2>&1 || true

# A cover not reached within the bound gets PDR as well, which can prove
# that the mutant's site never differs from the gold copy's.
if ! grep -q 'was asserted in frame' "$job/cover.log"; then
  timeout $((pdr_seconds + 60)) $abc -c "read_aiger $job/cover.aig; $prepare; write_aiger $job/cover_reduced.aig; pdr -T $pdr_seconds" > "$job/cover_pdr.log" 2>&1 || true
fi
cover_end=$(date +%s)

timeout $((pdr_seconds + 60)) $abc -c "read_aiger $job/miter.aig; $prepare; write_aiger $job/reduced.aig; pdr -T $pdr_seconds; write_cex -n $job/pdr_cex.txt" > "$job/pdr.log" 2>&1 || true
pdr_end=$(date +%s)

proved_by_scorr=0
constant_zero "$job/reduced.aig" && proved_by_scorr=1

bmc_start=$(date +%s)
# A trace from PDR need not be the shortest, so BMC still runs after one.
if [ $proved_by_scorr = 1 ] || grep -q 'Property proved' "$job/pdr.log"; then
  echo "skipped: proved without bound" > "$job/bmc.log"
else
  timeout $((bmc_seconds + 60)) $abc -c "read_aiger $job/miter.aig; $prepare; bmc3 -F $frames -T $bmc_seconds -v; write_cex -n $job/cex.txt" > "$job/bmc.log" 2>&1 || true
fi
end=$(date +%s)

# ============================================================================
# Verdict
# ============================================================================

# Frame t holds the inputs of cycle t, the first cycle being 0.
frame_of() {
  sed -n 's/.*was asserted in frame \([0-9]*\).*/\1/p' "$1" | head -1
}

bounded() {
  local last
  last=$(grep -o 'No output asserted in [0-9]* frames' "$1" | tail -1 | grep -o '[0-9]*' || true)
  if [ -n "$last" ]; then
    echo "no trace in $last cycles (0 to $((last - 1)))"
  else
    echo "undecided (no cycle finished)"
  fi
}

if grep -q 'was asserted in frame' "$job/cover.log"; then
  cover="reached in cycle $(frame_of "$job/cover.log")"
elif constant_zero "$job/cover_reduced.aig" || grep -q 'Property proved' "$job/cover_pdr.log"; then
  cover="never reached (PDR proof), $(bounded "$job/cover.log")"
else
  cover="not reached, $(bounded "$job/cover.log"), PDR undecided"
fi

if [ $proved_by_scorr = 1 ]; then
  pdr="proved by register correspondence"
elif grep -q 'Property proved' "$job/pdr.log"; then
  pdr="proved unbounded"
elif grep -q 'was asserted in frame' "$job/pdr.log"; then
  pdr="counterexample in cycle $(frame_of "$job/pdr.log")"
else
  pdr="undecided"
fi

if grep -q '^skipped' "$job/bmc.log"; then
  bmc="not run"
elif grep -q 'was asserted in frame' "$job/bmc.log"; then
  bmc="counterexample in cycle $(frame_of "$job/bmc.log")"
else
  bmc=$(bounded "$job/bmc.log")
fi

{
  echo "cover: $cover ($((cover_end - start)) s)"
  echo "pdr: $pdr ($((pdr_end - cover_end)) s)"
  echo "bmc: $bmc ($((end - bmc_start)) s)"
} > "$job/result.txt"
cat "$job/result.txt"
