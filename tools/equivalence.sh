#!/usr/bin/env bash
# ===========================================================================
# equivalence.sh   eqcheck of the layout netlist against the RTL
# ===========================================================================
set -euo pipefail

file_list=$1
synth_netlist=$2
layout_netlist=$3
stages=$4
work=$(readlink -f "$5")
lanes=${6:-}

platform=$FLOW_HOME/platforms/ihp-sg13g2/lib
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libs=("$platform/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist; do
    libs+=("$kit/${macro}_slow_1p08V_125C.lib")
done
lib_list=$(printf "'%s', " "${libs[@]}")
lib_list="[${lib_list%, }]"

# eqcheck refuses inputs in its working folder and paths through links, so
# the inputs are copied one folder below the real working folder.
rm -rf "$work"
mkdir -p "$work/rtl/in" "$work/layout/in"

# Scan outputs exist only in the layout: they come off the reference and off
# copies of both netlists, whose scan_out nets become plain wires.
take_off_scan_out() {
    python3 - "$1" "$2" <<'TAKE_OFF'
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
}

# ---------------------------------------------------------------------------
# RTL against the synthesized netlist
# ---------------------------------------------------------------------------

# Synthesis keeps registers by name, and its inner stages guide the search.
# The reference names the bits of unpacked arrays as synthesis does.
# The synchronisers' stages, which no reset sets, may start at any value
# after the reset. An x of the reference stays a free value, which the
# netlist must match whatever it is.
cp -r "$(readlink -f "$stages")" "$work/rtl/in/stages"
take_off_scan_out "$synth_netlist" "$work/rtl/in/net.v"
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top lahr_rad -I rtl --names slang ${lanes:+-G LANES=$lanes} "${lib_args[@]}" \
    --remove-port scan_out --findings "$work/rtl/in/findings.txt" -o "$work/rtl/in/ref.v" $(cat "$file_list")

cat > "$work/rtl/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'lahr_rad'
verilog_design2_top: 'lahr_rad'
liberty_files: $lib_list
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_reg']
control_rule: off
reset: {rst_core_n: 0, rst_reg_n: 0}
reset_cycles: 4
unset_registers: chosen_after_reset
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 1200
report_json: 'report.json'
JOB

# ---------------------------------------------------------------------------
# Synthesized netlist against the layout netlist
# ---------------------------------------------------------------------------

# The layout keeps every register's name and only sizes, buffers, rebuilds
# logic between registers and adds scan, so registers pair one to one.
take_off_scan_out "$synth_netlist" "$work/layout/in/golden.v"
take_off_scan_out "$layout_netlist" "$work/layout/in/net.v"

cat > "$work/layout/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/net.v']
verilog_design1_top: 'lahr_rad'
verilog_design2_top: 'lahr_rad'
liberty_files: $lib_list
registers: paired
clock: ['clk_core', 'clk_reg']
control_rule: off
constants: {scan_en: 0}
budget_wall_s: 1200
report_json: 'report.json'
JOB

# ---------------------------------------------------------------------------
# Both proofs
# ---------------------------------------------------------------------------

status=0
for part in layout rtl; do
    echo "=== $part"
    (cd "$work/$part" && eqcheck --config job.yaml) || status=1
done
exit $status
