#!/usr/bin/env bash
# Lockstep comparison of the bridge against the bridge of an earlier commit,
# under the bridge's unit testbench. The earlier udp_bridge, stream_buffer
# and stream_register are taken from git, renamed with a _ref suffix and
# instantiated inside a copy of the current udp_bridge on the same inputs.
# Every output is compared at every clock edge, and each output's first
# mismatch and the count of mismatching edges are reported. The one case
# that writes the bridge's internal state (the mixed epoch of lock_loss)
# writes the same value into the reference. Run by hand from the repository
# root, outside make test:
#   tb/bridge/lockstep.sh COMMIT [OUT_DIR]
set -euo pipefail

base=${1:?usage: tb/bridge/lockstep.sh COMMIT [OUT_DIR]}
out=$(realpath -m "${2:-build/bridge_lockstep}")
mkdir -p "$out"

for module in udp_bridge stream_buffer stream_register; do
    git show "$base:rtl/$module.sv" \
        | sed -e 's/\budp_bridge\b/udp_bridge_ref/g' -e 's/\bstream_buffer\b/stream_buffer_ref/g' \
              -e 's/\bstream_register\b/stream_register_ref/g' > "$out/${module}_ref.sv"
done

# The ports of the bridge, from its port list: each input drives the
# reference too, and each output is compared with the reference's.
python3 - "$out" <<'PY'
import re, sys
out = sys.argv[1]
text = open("rtl/udp_bridge.sv").read()
header = text[text.index("module udp_bridge ("):]
header = header[:header.index(");")]
ports = re.findall(r"^\s*(input|output)\s+(.*?)\s*\b(\w+),?\s*$", header, re.M)
if not any(d == "output" for d, _, _ in ports):
    sys.exit("FAIL no outputs found in rtl/udp_bridge.sv")
lines = ["  // lockstep reference, added by tb/bridge/lockstep.sh"]
for direction, kind, name in ports:
    if direction == "output":
        lines.append("  %s ref_%s;" % (kind, name))
lines.append("  udp_bridge_ref u_ref (")
lines.append(",\n".join("    .%s(%s)" % (name, name if d == "input" else "ref_" + name) for d, _, name in ports))
lines.append("  );")
outputs = [name for d, _, name in ports if d == "output"]
lines.append("  longint lockstep_edges = 0;")
lines += ["  longint mismatch_%s = 0;" % name for name in outputs]
lines.append("  always @(posedge clk) begin")
lines.append("    lockstep_edges <= lockstep_edges + 1;")
for name in outputs:
    lines.append("    if (%s !== ref_%s) begin" % (name, name))
    lines.append('      if (mismatch_%s == 0) $display("LOCKSTEP first mismatch of %s at edge %%0d: %%h, reference %%h", lockstep_edges, %s, ref_%s);' % (name, name, name, name))
    lines.append("      mismatch_%s <= mismatch_%s + 1;" % (name, name))
    lines.append("    end")
lines.append("  end")
lines.append("  final begin")
for name in outputs:
    lines.append('    $display("LOCKSTEP %s: %%0d of %%0d edges differ", mismatch_%s, lockstep_edges);' % (name, name))
lines.append("  end")
open(out + "/lockstep_body.sv", "w").write("\n".join(lines) + "\n")
PY

# the body goes before the last endmodule of a copy of the current bridge
awk -v body="$out/lockstep_body.sv" '
    { lines[NR] = $0 } /^endmodule/ { last = NR }
    END { for (i = 1; i <= NR; i++) { if (i == last) { while ((getline l < body) > 0) print l } print lines[i] } }
' rtl/udp_bridge.sv > "$out/udp_bridge.sv"

# The bench's copy writes the mixed epoch into the reference too, and ends
# the model, so that its final blocks report.
sed -e 's/^\( *\)b\.lock_loss(2, 20, \[&\] { b\.top\.rootp->udp_bridge__DOT__epoch_value = e; });/\1b.lock_loss(2, 20, [\&] { b.top.rootp->udp_bridge__DOT__epoch_value = e; b.top.rootp->udp_bridge__DOT__u_ref__DOT__epoch_value = e; });/' \
    -e 's/^\( *\)std::printf("%d passed, %d failed\\n", passed, failed);/\1b.top.final();\n&/' \
    tb/bridge/tb_bridge.cpp > "$out/tb_bridge.cpp"
test "$(diff tb/bridge/tb_bridge.cpp "$out/tb_bridge.cpp" | grep -c '^>')" -eq 2 \
    || { echo "FAIL the bench's copy did not take both edits"; exit 1; }

python3 tb/bridge/cases.py tests/cases/protocol_counterexamples.json "$out/counterexamples.txt"
verilator --cc --exe --build -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-DECLFILENAME \
    --public-flat-rw --top-module udp_bridge -Mdir "$out/obj" -o Vbridge -CFLAGS "-std=c++17 -O2" \
    tb/models/PDPW16KD.sv rtl/lunette_pkg.sv rtl/stream_register.sv rtl/stream_buffer.sv rtl/block_ram.sv \
    "$out/stream_register_ref.sv" "$out/stream_buffer_ref.sv" "$out/udp_bridge_ref.sv" "$out/udp_bridge.sv" \
    "$out/tb_bridge.cpp" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
status=0
"$out/obj/Vbridge" "$out/counterexamples.txt" > "$out/run.log" 2>&1 || status=$?
grep -E '^(LOCKSTEP|[0-9]+ passed)' "$out/run.log" || true
echo "bench exit status $status"
outputs=$(grep -c '^    \$display("LOCKSTEP ' "$out/lockstep_body.sv")
reported=$(grep -c '^LOCKSTEP [a-z_]*: [0-9]* of [0-9]* edges differ$' "$out/run.log" || true)
if [ "$status" -ne 0 ] || [ "$reported" -ne "$outputs" ] || grep -q '^LOCKSTEP first mismatch' "$out/run.log"; then
    echo "FAIL lockstep against $base: $reported of $outputs outputs reported, bench exit status $status"
    exit 1
fi
echo "PASS lockstep against $base: every one of $outputs outputs equal at every edge"
