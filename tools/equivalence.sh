#!/usr/bin/env bash
# ===========================================================================
# equivalence.sh   eqcheck of a layout netlist against the RTL
# ===========================================================================
set -euo pipefail

file_list=$1
netlist=$2
stages=$3
work=$(readlink -f "$4")
lanes=${5:-}

platform=$FLOW_HOME/platforms/ihp-sg13g2/lib
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libs=("$platform/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist; do
    libs+=("$kit/${macro}_slow_1p08V_125C.lib")
done

# eqcheck refuses inputs in its working folder and paths through links, so
# the inputs are copied one folder below the real working folder.
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$(readlink -f "$stages")" "$work/in/stages"

# Scan outputs exist only in the layout: they come off the reference and off
# a copy of the netlist, whose scan_out nets become plain wires.
python3 - "$netlist" "$work/in/net.v" <<'TAKE_OFF'
import re
import sys
text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r",\s*scan_out\b", "", text[:header_end])
header = re.sub(r"\bscan_out\s*,\s*", "", header)
text = header + text[header_end:]
text = re.sub(r"^(\s*)output(\s*\[15:0\]\s*scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
open(sys.argv[2], "w").write(text)
TAKE_OFF

lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top lahr_rad -I rtl ${lanes:+-G LANES=$lanes} "${lib_args[@]}" \
    --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/ref.v" $(cat "$file_list")

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'lahr_rad'
verilog_design2_top: 'lahr_rad'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_reg']
control_rule: off
reset: {rst_core_n: 0, rst_reg_n: 0}
reset_cycles: 4
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
budget_wall_s: 1500
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
