#!/usr/bin/env bash
# Wide enables of the UDP bridge against its input ports: the bridge is
# synthesized alone and tools/check_enables.py must pass on it, and must fail
# on tests/cases/enables/port_enable.sv, whose entries are enabled by the
# input's valid.
set -euo pipefail

out=${1:?usage: flow/enable_check.sh OUT_DIR}
mkdir -p "$out"
cells="$(yosys-config --datdir)/lattice/cells_bb_ecp5.v"
[ -f "$cells" ] || { echo "FAIL no ECP5 cell library at $cells"; exit 1; }

synth() {
    local top=$1 json=$2
    shift 2
    yosys -q -l "$out/$top.synth.log" \
        -p "read_slang -v $cells $* --top $top; script flow/keep_copies.ys;
            synth_ecp5 -top $top -json $json"
}

synth udp_bridge "$out/udp_bridge.json" -f rtl/files.f
python3 tools/check_enables.py "$out/udp_bridge.json" --top udp_bridge | tee "$out/udp_bridge.txt"

synth port_enable "$out/port_enable.json" tests/cases/enables/port_enable.sv
if python3 tools/check_enables.py "$out/port_enable.json" --top port_enable > "$out/port_enable.txt"; then
    cat "$out/port_enable.txt"
    echo "FAIL the check passed on tests/cases/enables/port_enable.sv"
    exit 1
fi
if ! grep -q "FAIL 2 wide enables are formed from input ports of port_enable" "$out/port_enable.txt"; then
    cat "$out/port_enable.txt"
    echo "FAIL the check failed on port_enable.sv, but not on its two entry enables"
    exit 1
fi
echo "ok   the check fails on port_enable.sv: $(grep -c ' FAIL ' "$out/port_enable.txt") enables from in_valid"
