#!/usr/bin/env bash
# ===========================================================================
# gate_sim.sh   Poppy runs of the layout netlist
# ===========================================================================
set -uo pipefail

run=$1
netlist=$(readlink -f "$2")
work=$3
chains=${4:+$(readlink -f "$4")}

root=$(cd "$(dirname "$0")/.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
mkdir -p "$work"
work=$(readlink -f "$work")

# Kit cell models run with their specify blocks off, and every register
# starts at X.
cat > "$work/files.f" <<FILES
+define+FUNCTIONAL
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$netlist
FILES

simulate() {
    local top=$1
    shift
    (cd "$work" && timeout 900 poppy sim -f files.f +incdir+"$root/tb/gate" "$root/tb/gate/$top.sv" --top "$top" \
        -nospecify --threads 4 "$@")
}

case $run in
    scan)
        python3 "$root/scripts/scan_chains.py" "$netlist" ${chains:+--report "$chains"} \
            --plusargs "$work/scan_lengths.f" | tee "$work/scan_chains.log"
        traced=${PIPESTATUS[0]}

        simulate lahr_scan_tb -f scan_lengths.f > "$work/scan_shift.log" 2>&1
        simulated=$?
        grep -E '^ *(chain|[0-9]+ )|^(miss|SCAN SHIFT)' "$work/scan_shift.log"

        if [ "$traced" -ne 0 ] || [ "$simulated" -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$work/scan_shift.log"; then
            echo "GATE SIM SCAN FAIL (chain trace exit $traced, simulator exit $simulated, log $work/scan_shift.log)"
            exit 1
        fi
        echo "GATE SIM SCAN PASS"
        ;;
    xprop)
        simulate lahr_xprop_tb > "$work/xprop.log" 2>&1
        simulated=$?
        grep -E '^ *(output|s_axi\w*|m_axi\w*|irq) |^(miss|XPROP)' "$work/xprop.log"

        if [ "$simulated" -ne 0 ] || ! grep -q '^XPROP PASS' "$work/xprop.log"; then
            echo "GATE SIM XPROP FAIL (simulator exit $simulated, log $work/xprop.log)"
            exit 1
        fi
        echo "GATE SIM XPROP PASS"
        ;;
    *)
        echo "gate_sim.sh: unknown run '$run' (scan or xprop)" >&2
        exit 2
        ;;
esac
