#!/usr/bin/env bash
# ============================================================================
# reset_xcheck.sh
# Four-state reset check on RTL or a netlist
# ============================================================================
#
# Run as: scripts/reset_xcheck.sh [--design design.json] [NETLIST]
# NETLIST is a Verilog netlist or a placed database. Without it the RTL of
# the design file is simulated.

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
name=reset_xcheck
view=rtl
design=$root/design.json
netlist=
started=$SECONDS

fail() {
  echo "FAIL $name:$view: $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --design) [ $# -ge 2 ] || fail "--design needs a file"; design=$(realpath -m "$2"); shift 2 ;;
    -*)       fail "unknown option $1" ;;
    *)        netlist=$(realpath -m "$1"); view=gate; shift ;;
  esac
done
cd "$root"

# ============================================================================
# Tools and inputs
# ============================================================================

for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ $view = rtl ] && { command -v yosys > /dev/null || fail "yosys not found"; }

kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit_models=(
  $kit/asap7sc7p5t_AO_RVT_TT_201020.v
  $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $kit/asap7sc7p5t_OA_RVT_TT_201020.v
  $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v
  $kit/empty.v
)
for file in "${kit_models[@]}" tests/reset_xcheck_tb.sv tests/models/SDFH_ASAP7_75t_L.sv; do
  [ -r "$file" ] || fail "missing $file"
done

[ -r "$design" ] || fail "missing $design"
design_root=$(cd "$(dirname "$design")" && pwd)
macro_models=("$design_root"/rtl/models/*.sv)
[ -r "${macro_models[0]}" ] || fail "no macro models in $design_root/rtl/models"

work=$root/build/ownchecks/$name/rtl
if [ $view = gate ]; then
  base=$(basename "$netlist")
  work=$root/build/ownchecks/$name/${base//./_}
fi
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# ============================================================================
# Design under test
# ============================================================================

# Icarus cannot read every SystemVerilog construct of the RTL, so the RTL is
# elaborated by the slang frontend and written back as plain Verilog. Only
# proc runs, which keeps every X of the source, and if/case turn into muxes,
# which propagate an unknown select as pessimistically as the gates do.
if [ $view = rtl ]; then
  files=$(python3 -c 'import json, os, sys
design = json.load(open(sys.argv[1]))
print(" ".join(os.path.join(os.path.dirname(os.path.abspath(sys.argv[1])), f) for f in design["files"]))
print(design["top"])' "$design") || fail "cannot read $design"
  top=$(echo "$files" | tail -1)
  files=$(echo "$files" | head -1)
  liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
  cat > "$work/elaborate.ys" <<EOF
read_liberty -lib $liberty/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_liberty -lib $liberty/fakeregfile_64x64.lib
read_liberty -lib $liberty/fakeregfile_128x64.lib
read_slang --top $top ${LANES:+-G LANES=$LANES} --blackboxed-module fakeregfile_64x64 --blackboxed-module fakeregfile_128x64 $files
hierarchy -check -top $top
proc
memory -nomap
simplemap t:\$bwmux
opt_clean
write_verilog -noattr $work/design.v
EOF
  yosys -q -l "$work/elaborate.log" -s "$work/elaborate.ys" > /dev/null 2>&1 \
    || fail "elaboration failed, see $work/elaborate.log"
  sources=("$work/design.v")

# A placed database is written out as a netlist first. The kit ships RVT
# models only, and LVT and SLVT cells have the same function, so the netlist
# copy names the RVT twins, except the scan flops, which get the delayed
# wrappers of tests/models.
else
  [ -r "$netlist" ] || fail "missing netlist $netlist"
  if [[ $netlist == *.odb ]]; then
    command -v openroad > /dev/null || fail "openroad not found"
    printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$work/netlist.v" > "$work/write_netlist.tcl"
    openroad -exit -no_init -threads 1 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
      || fail "cannot write a netlist from $netlist, see $work/write_netlist.log"
    netlist=$work/netlist.v
  fi
  grep -q '^module flumendosa\b' "$netlist" || fail "$netlist holds no module flumendosa"
  sed -E -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' -e 's/^( *SDFHx[0-9]+)_ASAP7_75t_R /\1_ASAP7_75t_L /' \
    "$netlist" > "$work/design.v" || fail "cannot copy $netlist"
  sources=("$work/design.v" tests/models/SDFH_ASAP7_75t_L.sv)
fi

# ============================================================================
# Simulation
# ============================================================================

iverilog -g2012 -o "$work/sim.vvp" -s reset_xcheck_tb tests/reset_xcheck_tb.sv \
  "${sources[@]}" "${macro_models[@]}" "${kit_models[@]}" > "$work/compile.log" 2>&1 \
  || fail "compile failed, see $work/compile.log"

timeout 1200 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "vvp exited with $status, see $work/sim.log"

grep '^reset_xcheck: unknown\|^reset_xcheck: error' "$work/sim.log" | head -10
summary=$(grep '^reset_xcheck: [0-9]* clk cycles checked' "$work/sim.log")
[ -n "$summary" ] || fail "no summary line in $work/sim.log"
grep -q '^reset_xcheck: FAIL' "$work/sim.log" && fail "${summary#reset_xcheck: }"
grep -q '^reset_xcheck: PASS$' "$work/sim.log" || fail "no verdict in $work/sim.log"

echo "PASS $name:$view: ${summary#reset_xcheck: } ($((SECONDS - started)) s)"
