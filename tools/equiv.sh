#!/usr/bin/env bash
# tools/equiv.sh LEVEL NETLIST FOLDER RTL_FILES..
set -euo pipefail
level=$1
netlist=$2
mkdir -p "$3"
folder=$(realpath "$3")
shift 3
gatesyn=${GATESYN:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# LIBRARIES AND CLOCKS
# The kit macros, clock ports and resets of the level's design description
read -r -a macros <<< "$(python3 -c "import json; print(' '.join(m for m in json.load(open('designs/$level.json'))['macros'] if m.startswith('RM_IHPSG13_')))")"
read -r -a clocks <<< "$(python3 -c "import json; print(' '.join(c['port'] for c in json.load(open('designs/$level.json'))['clocks']))")"
resets=$(python3 -c "
import json
design = json.load(open('designs/$level.json'))
resets = [design['reset']] + design.get('more_resets', [])
print(', '.join('%s: %d' % (reset['port'], reset['active'] == 'high') for reset in resets))")
libraries=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in "${macros[@]}"; do
  libraries+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done

# INPUTS
# eqcheck refuses paths through a symbolic link and inputs in its working folder, so it runs
# in the real folder with its inputs one below. The scan outputs leave both designs, and
# scan_en is held low: the chains are stitched by the layout alone.
rm -rf "$folder/in"
mkdir -p "$folder/in"
options=()
for library in "${libraries[@]}"; do
  options+=(--lib "$library")
done
for box in ${EQUIV_BLACKBOX:-}; do
  options+=(--blackbox "$box")
done
"$gatesyn" ref --top "$level" "${options[@]}" --remove-port scan_out \
  -o "$folder/in/reference.v" --findings "$folder/in/reference.findings" "$@" > "$folder/reference.log" 2>&1 \
  || { tail -20 "$folder/reference.log"; exit 1; }
python3 scripts/remove_ports.py "$netlist" "$folder/in/netlist.v" scan_out

yaml_list() {
  local items=()
  for item in "$@"; do items+=("'$item'"); done
  local IFS=,
  echo "[${items[*]}]"
}
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: $(yaml_list "${libraries[@]}")"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(yaml_list "${clocks[@]}")"
  # Several clocks: the pulse rule is left off, so glitches and crossings are unchecked here.
  if [ "${#clocks[@]}" -gt 1 ]; then echo "control_rule: off"; fi
  echo "constants: {scan_en: 0}"
  # The design is reset before use: without the reset named, the group's proof found no
  # relation between the registers.
  echo "reset: {$resets}"
  echo "reset_cycles: 2"
  echo "budget_wall_s: ${EQUIV_WALL:-1800}"
  echo "threads: ${THREADS:-8}"
  echo "report_json: eqcheck.json"
} > "$folder/job.yaml"

# PROOF
# Only exit 0 is a proof: 2 is no answer, which can hide a real difference.
cd "$folder"
status=0
"$eqcheck" --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -E "Verdict|Found difference" eqcheck.log | cut -c1-400 || true
exit $status
