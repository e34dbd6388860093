#!/bin/sh
# Builds and runs the history read-schedule model. Extra arguments go to the model as plusargs.
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
work=${BUILD_DIR:-$root/build/history_schedule}
mkdir -p "$work"
verilator --binary -Wall --top-module history_schedule_model \
  "$root/model/history_schedule_model.sv" -Mdir "$work/obj" -o model > "$work/build.log" 2>&1 \
  || { cat "$work/build.log"; exit 1; }
timeout 60 "$work/obj/model" "$@" | tee "$work/run.log"
grep -qx PASS "$work/run.log"
