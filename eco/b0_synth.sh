#!/usr/bin/env bash
# B0 synthesis of the patched copy
set -euo pipefail
cd "$(dirname "$0")/.."

: "${FLOW_HOME:=/opt/orfs/flow}"
threads=${THREADS:-4}

# check the copy
if [ ! -f build/b0/design.json ]; then
  echo "b0: build/b0/design.json is missing, run eco/b0_copy.sh first" >&2
  exit 1
fi

# list the patched sources
files=$(python3 -c 'import json, os, sys; print(" ".join(os.path.abspath(f) for f in json.load(open(sys.argv[1]))["files"]))' build/b0/design.json)

# synthesize with the A0 settings
# The flow settings take their sources from the A0 design description, so the list is given on the command line.
# The variant b0 loads SLVT for the layout ECO, and A0 was synthesized without it.
echo "b0: synthesizing the copy into build/b0/flow with $threads threads"
make --no-print-directory -f "$FLOW_HOME/Makefile" \
  DESIGN_CONFIG="$PWD/flow/config.mk" WORK_HOME=build/b0/flow FLOW_VARIANT=b0 \
  VERILOG_FILES="$files" NUM_CORES="$threads" ASAP7_USE_VT="LVT RVT" \
  build/b0/flow/results/asap7/rru/b0/1_2_yosys.v

echo "b0: netlist in build/b0/flow/results/asap7/rru/b0/1_2_yosys.v"
