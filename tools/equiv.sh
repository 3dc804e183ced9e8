#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL
set -euo pipefail

platform=$PLATFORM_DIR/lib/NLDM
dir=$(realpath -m "$EQUIV_DIR")
inputs=$dir/in
rm -rf "$dir"
mkdir -p "$inputs"

# Collect the slow-corner views, macros last
libraries=()
for vt in LVT RVT; do
  for name in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
              SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    libraries+=("$platform/asap7sc7p5t_$name")
  done
done
for lib in $EQUIV_MACRO_LIBS; do
  libraries+=("$lib")
done

# Write the reference without the scan outputs, which the RTL ties low
echo "equivalence: reference of $EQUIV_TOP"
lib_args=()
for lib in "${libraries[@]}"; do
  lib_args+=(--lib "$lib")
done
param_args=()
for pair in ${EQUIV_PARAMS:-}; do
  param_args+=(-G "$pair")
done
remove_args=()
for port in ${EQUIV_SCAN_OUTPUTS:-}; do
  remove_args+=(--remove-port "$port")
done
$SYNTH ref --top "$EQUIV_TOP" "${lib_args[@]}" "${param_args[@]}" "${remove_args[@]}" \
  --findings "$inputs/findings.txt" -o "$inputs/ref.v" $EQUIV_FILES > "$dir/ref.log" 2>&1

# Let an x of the reference take any value where the RTL leaves one
# A read past the end of an array (a queue whose depth is no power of two)
# is x in simulation, so the netlist may give anything there.
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case) " "$inputs/findings.txt"; then
  golden_x=dont_care
  echo "equivalence: the reference has values the RTL leaves open:"
  grep -E "^(x|undriven|full_case|parallel_case) |^warning .*(x there|undriven)" "$inputs/findings.txt" | sed 's/^/  /'
fi

# Copy the netlist with the scan outputs made inner wires
python3 - "$EQUIV_NETLIST" "$inputs/net.v" ${EQUIV_SCAN_OUTPUTS:-} <<'PYTHON'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    text, count = re.subn(r"\boutput(\s+\[[^\]]+\])?\s+" + port + r"\s*;", r"wire\1 " + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"no output {port} in {source}")
    header_end = text.index(";", text.index("module "))
    header, count = re.subn(r",\s*\b" + port + r"\b(?=\s*[,)])", "", text[:header_end], count=1)
    if count != 1:
        header = re.sub(r"\b" + port + r"\b\s*,\s*", "", header, count=1)
    text = header + text[header_end:]
open(target, "w").write(text)
PYTHON

# Take the synthesis stages along as hints
if [ -d "${EQUIV_STAGES:-}" ]; then
  cp -r "$EQUIV_STAGES" "$inputs/stages"
  hints="hints: ['in/stages']"
else
  hints=""
fi

# Write the job
constants=""
for pair in ${EQUIV_CONSTANTS:-}; do
  constants="${constants:+$constants, }${pair%%=*}: ${pair#*=}"
done
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['${EQUIV_CLOCK:-core_clk}']"
  [ -n "$constants" ] && echo "constants: {$constants}"
  echo "ignored_cells: ['TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_L']"
  [ -n "$hints" ] && echo "$hints"
  echo "threads: ${FLOW_THREADS:-6}"
  echo "budget_wall_s: ${EQUIV_WALL:-3600}"
  echo "report_json: 'report.json'"
  echo "log_file: 'equiv.log'"
} > "$dir/job.yaml"

# Prove; only exit 0 is a pass
echo "equivalence: proving $(basename "$EQUIV_NETLIST") against the RTL"
cd "$dir"
status=0
$EQUIV --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "equivalence: FAIL (exit $status)"
  exit 1
fi
touch "$dir/passed"
echo "equivalence: PASS"
