#!/bin/bash
# Cut a window out of a placed block and route it
# Usage: run.sh BLOCK_ODB OUT_DIR NAME X0 Y0 X1 Y1 [VARIANT_TCL]
# END_ITER (0 for the first pass), DRT_ARGS, M2_ADJUST, SPLIT and THREADS pass
# through to route.tcl and the variant.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
odb=$1 out=$2 name=$3
shift 3
box="$1 $2 $3 $4"
variant=${5:-}
tag=${TAG:-$(basename "${variant:-base}" .tcl)}
mkdir -p "$out"

# cut the window once, and refuse a name already cut at another box
if [ -s "$out/$name.odb" ]; then
  [ "$(cat "$out/$name.box" 2>/dev/null)" = "$box" ] || { echo "route_window: $name was cut at another box"; exit 1; }
else
  echo "route_window: cutting $name at $box"
  openroad -exit -no_init -no_splash -python "$here/cut.py" --odb "$odb" --box $box --out "$out/$name.odb"
  echo "$box" > "$out/$name.box"
fi

echo "route_window: routing $name ($tag), end iteration ${END_ITER:-0}"
WINDOW_DB=$out/$name.odb WINDOW_OUT=$out/$name.$tag PRE_TCL=$variant \
  openroad -exit -no_init -no_splash "$here/route.tcl" > "$out/$name.$tag.log" 2>&1
grep -A8 "Viol/Layer" "$out/$name.$tag.log" | tail -9

echo "route_window: classifying markers"
openroad -exit -no_init -no_splash -python "$here/markers.py" --odb "$out/$name.$tag.odb" --drc "$out/$name.$tag.drc.rpt"
