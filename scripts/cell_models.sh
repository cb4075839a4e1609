#!/bin/bash
# ----------------------------------------------------------------------------
# cell_models.sh
# Simulation models of every ASAP7 threshold flavour
# ----------------------------------------------------------------------------

set -euo pipefail

kit_dir=$1
out_dir=$2

mkdir -p "$out_dir"
kit_files=("$kit_dir"/stdcell/asap7sc7p5t_*_RVT_TT_*.v "$kit_dir"/stdcell/empty.v)
for file in "${kit_files[@]}"; do
  test -f "$file" || { echo "cell_models: no kit model $file" >&2; exit 1; }
done

# The kit ships models of the RVT cells alone. The LVT and SLVT cells have
# the same functions, so their models are renamed copies, without the
# user primitives, which the RVT files already define.
for flavour in L SL; do
  cat "${kit_files[@]}" \
    | awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
    | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" \
    > "$out_dir/asap7_${flavour}.v"
done

{
  for file in "${kit_files[@]}"; do
    echo "-v $file"
  done
  echo "-v $out_dir/asap7_L.v"
  echo "-v $out_dir/asap7_SL.v"
} > "$out_dir/cells.f"
