#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh
# Scan shift simulation through every chain
# ============================================================================
#
# Run as: scripts/scan_shift.sh NETLIST CHAINS
# NETLIST is a Verilog netlist or a placed database. CHAINS is the chain list
# that placement writes (scan_chains.txt), one line per chain: index, length,
# first flop, last flop.

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
name=scan_shift
chains_expected=24
started=$SECONDS

fail() {
  echo "FAIL $name: $*"
  exit 1
}

[ $# -eq 2 ] || fail "usage: scripts/scan_shift.sh NETLIST CHAINS"
netlist=$(realpath -m "$1")
chains=$(realpath -m "$2")
cd "$root"

# ============================================================================
# Tools and inputs
# ============================================================================

for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_models=(
  $kit/asap7sc7p5t_AO_RVT_TT_201020.v
  $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $kit/asap7sc7p5t_OA_RVT_TT_201020.v
  $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v
  $kit/empty.v
)
macro_models=(rtl/models/*.sv)
for file in "${kit_models[@]}" "${macro_models[@]}" tests/scan_shift_tb.sv \
            tests/models/SDFH_ASAP7_75t_L.sv "$netlist" "$chains"; do
  [ -r "$file" ] || fail "missing $file"
done

base=$(basename "$netlist")
work=$root/build/ownchecks/$name/${base//./_}
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

if [[ $netlist == *.odb ]]; then
  command -v openroad > /dev/null || fail "openroad not found"
  printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$work/netlist.v" > "$work/write_netlist.tcl"
  openroad -exit -no_init -threads 1 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || fail "cannot write a netlist from $netlist, see $work/write_netlist.log"
  netlist=$work/netlist.v
fi

# ============================================================================
# Chain lengths
# ============================================================================

# Every scan flop must sit on exactly one chain. The simulation shows that
# each scan_out carries its own scan_in through the stated number of flops,
# so the lengths adding up to the netlist's flop count covers every flop.
lengths=$(python3 - "$netlist" "$chains" "$chains_expected" "$work/lengths.hex" <<'EOF'
import re
import sys

netlist, chains, expected, lengths_file = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]

def fail(message):
    print(message)
    sys.exit(1)

lengths = {}
for number, line in enumerate(open(chains), 1):
    fields = line.split()
    if not fields:
        continue
    if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
        fail(f"{chains} line {number} unreadable: {line.strip()}")
    index, length = int(fields[0]), int(fields[1])
    if index in lengths:
        fail(f"{chains} lists chain {index} twice")
    lengths[index] = length
if sorted(lengths) != list(range(expected)):
    fail(f"{chains} lists chains {sorted(lengths)}, expected 0 to {expected - 1}")

text = open(netlist).read()
for port in ("input", "output"):
    name = "scan_in" if port == "input" else "scan_out"
    if not re.search(rf"^\s*{port}\s*\[{expected - 1}:0\]\s*{name}\s*;", text, re.M):
        fail(f"{netlist} has no {port} {name}[{expected - 1}:0]")
flops = len(re.findall(r"^\s*SDFHx\d+_ASAP7_75t_[A-Z]+\s", text, re.M))
if flops == 0:
    fail(f"{netlist} holds no scan flops")
if sum(lengths.values()) != flops:
    fail(f"chains hold {sum(lengths.values())} flops, the netlist {flops}")

with open(lengths_file, "w") as handle:
    for index in range(expected):
        handle.write(f"{lengths[index]:x}\n")
print(f"scan_shift: {expected} chains of {min(lengths.values())} to {max(lengths.values())} flops, "
      f"{flops} scan flops in the netlist")
EOF
) || fail "${lengths:-chain list unreadable}"
echo "$lengths"

# ============================================================================
# Simulation
# ============================================================================

# The kit ships RVT models only. LVT and SLVT cells have the same function,
# so the netlist copy names the RVT twins, except the scan flops, which get
# the delayed wrappers of tests/models.
sed -E -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' -e 's/^( *SDFHx[0-9]+)_ASAP7_75t_R /\1_ASAP7_75t_L /' \
  "$netlist" > "$work/design.v" || fail "cannot copy $netlist"

iverilog -g2012 -o "$work/sim.vvp" -s scan_shift_tb tests/scan_shift_tb.sv "$work/design.v" \
  tests/models/SDFH_ASAP7_75t_L.sv "${macro_models[@]}" "${kit_models[@]}" > "$work/compile.log" 2>&1 \
  || fail "compile failed, see $work/compile.log"

timeout 1800 vvp -n "$work/sim.vvp" +lengths="$work/lengths.hex" > "$work/sim.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "vvp exited with $status, see $work/sim.log"

grep '^scan_shift: chain' "$work/sim.log"
summary=$(grep '^scan_shift: [0-9]* chains, ' "$work/sim.log")
[ -n "$summary" ] || fail "no summary line in $work/sim.log"
grep -q '^scan_shift: FAIL' "$work/sim.log" && fail "${summary#scan_shift: }"
grep -q '^scan_shift: PASS$' "$work/sim.log" || fail "no verdict in $work/sim.log"

echo "PASS $name: ${summary#scan_shift: } ($((SECONDS - started)) s)"
