#!/bin/bash
# ----------------------------------------------------------------------------
# equiv.sh
# eqcheck proof of a synthesized level against its RTL
# ----------------------------------------------------------------------------

set -euo pipefail

top=$1
synth_dir=$2
equiv_dir=$3
sources=$4
blackboxes=$5
clocks=$6
netlist=${7:-}
removed=${8:-}

# ============================================================================
# Reference
# ============================================================================

rm -rf "$equiv_dir"
mkdir -p "$equiv_dir"

box_options=()
for module in $blackboxes; do
  box_options+=(--blackbox "$module")
done
lib_options=()
for lib in $SS_LIBS $MACRO_LIBS; do
  lib_options+=(--lib "$lib")
done

remove_options=()
for port in $removed; do
  remove_options+=(--remove-port "$port")
done

"$SYNTHESIS" ref --top "$top" "${lib_options[@]}" "${box_options[@]}" "${remove_options[@]}" \
  --threads "$THREADS" -o "$equiv_dir/ref.v" --findings "$equiv_dir/ref.found" $sources \
  2>&1 | tee "$equiv_dir/ref.log"

# An x or an unstated case of the RTL may take any value in the netlist.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$equiv_dir/ref.found"; then
  golden_x=dont_care
  echo "equiv.sh: the findings name x or unstated cases, so golden_x is dont_care:"
  grep -E '^(x|undriven|full_case|parallel_case)\b' "$equiv_dir/ref.found" | head -20
fi

# ============================================================================
# Job
# ============================================================================

# eqcheck refuses links and inputs in its working folder, so it runs in the
# real folder that holds both the synthesis and the equivalence folders.
work=$(realpath "$synth_dir/..")
synth_rel=$(realpath --relative-to="$work" "$synth_dir")
equiv_rel=$(realpath --relative-to="$work" "$equiv_dir")
if [ "$(realpath "$equiv_dir/..")" != "$work" ]; then
  echo "equiv.sh: $synth_dir and $equiv_dir must share a parent folder" >&2
  exit 1
fi

quoted() {
  local item list=""
  for item in "$@"; do
    list+="${list:+, }'$item'"
  done
  echo "[$list]"
}

control_rule=on
if [ "$(wc -w <<<"$clocks")" -gt 1 ]; then
  control_rule=off
fi

# A routed netlist is proved as a copy without its physical-only cells
# and with the removed ports as internal wires. The synthesis stages are
# no hint for it, since scan and repair have changed the netlist.
candidate="$synth_rel/$top.v"
hints="hints: ['$synth_rel/stages']"
if [ -n "$netlist" ]; then
  python3 scripts/netlist_for_proof.py "$netlist" "$equiv_dir/candidate.v" --internal $removed
  candidate="$equiv_rel/candidate.v"
  hints=""
fi

cat > "$equiv_dir/job.yaml" <<EOF
input_paths:
  - ['$equiv_rel/ref.v', '$equiv_rel/ref.v.boxes']
  - ['$candidate', '$equiv_rel/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quoted $SS_LIBS $MACRO_LIBS)
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $(quoted $clocks)
control_rule: $control_rule
constants: {scan_en: 0}
$hints
threads: $THREADS
budget_wall_s: 3600
report_json: '$equiv_rel/report.json'
log_file: '$equiv_rel/eqcheck.log'
EOF

# ============================================================================
# Proof
# ============================================================================

# Only exit 0 is a proof; 2 (no answer) fails like a difference.
cd "$work"
status=0
"$EQUIVALENCE" --config "$equiv_rel/job.yaml" 2>&1 | tee "$equiv_rel/eqcheck.out" || status=$?
echo "equiv.sh: $top exit $status"
exit $status
