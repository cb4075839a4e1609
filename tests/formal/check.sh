#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check.sh
# One miter job: AIG build and ABC proof
# ----------------------------------------------------------------------------

# usage: check.sh JOB_DIR TOP GROUPS RESET_AGAIN FRAMES SECONDS PROVE_SECONDS
# JOB_DIR holds gold.il and gate.il. The verdict line of the job is the
# last line of JOB_DIR/result.txt.
set -euo pipefail

job=$1
top=$2
groups=$3
reset_again=$4
frames=$5
seconds=$6
prove_seconds=$7

here=$(cd "$(dirname "$0")" && pwd)

# ============================================================================
# Miter as an AIG
# ============================================================================

# Environment rules become AIGER constraints and the output comparison
# becomes bad-state outputs. Each clock cycle is two AIG frames.
TMPDIR=/tmp yosys -q -l "$job/aig.log" -p "
read_rtlil $job/gold.il
read_rtlil $job/gate.il
read_verilog -formal -sv $here/${top}_env.sv
read_verilog -formal -sv $here/${top}_miter.sv
chparam -set GROUPS $groups -set RESET_AGAIN $reset_again ${top}_miter
prep -top ${top}_miter
flatten
memory_map -formal
clk2fflogic
setundef -zero -init
formalff -clk2ff -ff2anyinit
setundef -undriven -anyseq
opt -fast
techmap
opt -fast
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -I -B -zinit -no-startoffset -map $job/miter.aim $job/miter.aig
"

# ============================================================================
# Unbounded attempt, then the bounded check
# ============================================================================

# dprove merges the registers that the two copies share by induction, and
# proves the rest by induction and interpolation where it can. The bounded
# check runs on the miter after the same merge, so it is limited only by
# the logic that the mutant changes.
abc=yosys-abc
start=$(date +%s)
timeout $((prove_seconds + 60)) $abc -c "read_aiger $job/miter.aig; fold; strash; dprove -v -T $prove_seconds" > "$job/prove.log" 2>&1 || true
middle=$(date +%s)

timeout $((seconds + 60)) $abc -c "read_aiger $job/miter.aig; fold; strash; &get; &scorr; &put; bmc3 -F $frames -T $seconds -v; write_cex -n $job/cex.txt" > "$job/bmc.log" 2>&1 || true
end=$(date +%s)

# ============================================================================
# Verdict
# ============================================================================

if grep -q 'Networks are equivalent' "$job/prove.log"; then
  prove="unbounded proof"
elif grep -q 'NOT EQUIVALENT' "$job/prove.log"; then
  prove="counterexample"
else
  prove="undecided"
fi

if grep -q 'was asserted in frame' "$job/bmc.log"; then
  bmc="counterexample at frame $(sed -n 's/.*was asserted in frame \([0-9]*\).*/\1/p' "$job/bmc.log" | head -1)"
elif grep -q "No output asserted in $frames frames" "$job/bmc.log"; then
  bmc="no counterexample in $frames frames"
else
  last=$(grep -o 'No output asserted in [0-9]* frames' "$job/bmc.log" | tail -1 || true)
  if [ -n "$last" ]; then
    bmc="proof bounded at $(echo "$last" | grep -o '[0-9]*') frames (time limit before $frames)"
  else
    bmc="undecided (no frame finished)"
  fi
fi

{
  echo "prove: $prove ($((middle - start)) s)"
  echo "bmc: $bmc ($((end - middle)) s)"
} > "$job/result.txt"
cat "$job/result.txt"
