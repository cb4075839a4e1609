#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# copy_rtl.sh
# RTL copy at a group count, with one mutant
# ----------------------------------------------------------------------------

# usage: copy_rtl.sh DEST GROUPS [MUTANT.sed]
set -euo pipefail

dest=$1
groups=$2
mutant=${3:-}

rm -rf "$dest"
mkdir -p "$dest"
cp rtl/*.sv "$dest"/

sed -i "s/^\( *localparam int GROUPS *= *\)[0-9]*;/\1${groups};/" "$dest/rob_pkg.sv"
grep -q "^ *localparam int GROUPS *= *${groups};" "$dest/rob_pkg.sv"

[ -z "$mutant" ] && exit 0

# The first line of a mutant names the file that its sed commands edit.
target=$(sed -n '1s/^# file: *//p' "$mutant")
if [ -z "$target" ] || [ ! -f "$dest/$target" ]; then
  echo "copy_rtl: $mutant names no RTL file" >&2
  exit 1
fi

sed -i -f "$mutant" "$dest/$target"

if cmp -s "rtl/$target" "$dest/$target"; then
  echo "copy_rtl: $mutant changed nothing in $target" >&2
  exit 1
fi

diff "rtl/$target" "$dest/$target" > "$dest/mutant.diff" || true
