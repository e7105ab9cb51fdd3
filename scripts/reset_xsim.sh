#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "reset-x: FAIL: $*" >&2
  exit 1
}

# ARGUMENTS
netlist=""
replacements=()
work=""
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$(realpath -m "${2:?--netlist needs a file}"); shift 2 ;;
    --replace) replacements+=("$(realpath -m "${2:?--replace needs a file}")"); shift 2 ;;
    --work) work=$(realpath -m "${2:?--work needs a directory}"); shift 2 ;;
    *) fail "unknown argument '$1'" ;;
  esac
done
cd "$(dirname "$0")/.."

# KIT MODELS
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
stdcell=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
udp=$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
io=$kit/sg13g2_io/verilog/sg13g2_io.v
for file in "$stdcell" "$udp" "$io"; do
  [ -f "$file" ] || fail "kit model $file is missing"
done
sram=("$kit"/sg13g2_sram/verilog/*.v)
[ -f "${sram[0]}" ] || fail "no SRAM models in $kit/sg13g2_sram/verilog"
command -v iverilog >/dev/null || fail "iverilog is not installed"
command -v vvp >/dev/null || fail "vvp is not installed"

# DESIGN SOURCES
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "netlist $netlist is missing"
  [ ${#replacements[@]} -eq 0 ] || fail "--replace applies to the RTL, not to a netlist"
  name=$(basename "$netlist" .v)
  work=${work:-build/checks/reset_x/$name}
  mkdir -p "$work"

  # A zero-delay netlist loses bits where clock buffers put a flop's edge a delta cycle behind
  # its driver, so the run takes a copy of the cell models in which Q and Q_N have 0.1 ns.
  sed -E 's/^([[:space:]]*)buf \((Q|Q_N), int_fwire_(IQ|IQN)\);/\1buf #(0.1) (\2, int_fwire_\3);/' \
    "$stdcell" > "$work/sg13g2_stdcell_qdelay.v"
  grep -q 'buf #(0.1) (Q, int_fwire_IQ)' "$work/sg13g2_stdcell_qdelay.v" \
    || fail "the Q delay could not be added to $stdcell"
  design=("$netlist")
  cells=("$udp" "$work/sg13g2_stdcell_qdelay.v")

  # The bond pads are metal only, and the kit has no model for them.
  if grep -q 'bondpad_70x70' "$netlist"; then
    printf 'module bondpad_70x70 (pad);\n  inout pad;\nendmodule\n' > "$work/bondpad_70x70.v"
    cells+=("$work/bondpad_70x70.v")
  fi
else
  work=${work:-build/checks/reset_x/rtl}
  mkdir -p "$work"
  design=()
  [ -f rtl/brx_pkg.sv ] && design+=(rtl/brx_pkg.sv)
  for file in rtl/*.sv; do
    [ "$file" = rtl/brx_pkg.sv ] && continue
    design+=("$file")
  done
  [ ${#design[@]} -gt 0 ] || fail "no RTL in rtl/"
  for replacement in "${replacements[@]}"; do
    [ -f "$replacement" ] || fail "replacement $replacement is missing"
    found=0
    for i in "${!design[@]}"; do
      if [ "$(basename "${design[$i]}")" = "$(basename "$replacement")" ]; then
        design[$i]=$replacement
        found=1
      fi
    done
    [ $found = 1 ] || fail "no file rtl/$(basename "$replacement") to replace"
  done
  cells=("$udp" "$stdcell")
fi

# BUILD
if ! iverilog -g2012 -DFUNCTIONAL -s reset_xsim_tb -o "$work/reset_xsim.vvp" \
    tb/reset_xsim_tb.sv "${design[@]}" "${cells[@]}" "$io" "${sram[@]}" \
    > "$work/build.log" 2>&1; then
  grep -v 'ifnone with an edge-sensitive path' "$work/build.log" | head -20 >&2 || true
  fail "the design did not compile (log in $work/build.log)"
fi

# RUN
if ! timeout 900 vvp -n "$work/reset_xsim.vvp" > "$work/sim.log" 2>&1; then
  tail -5 "$work/sim.log" >&2
  fail "the simulation stopped (log in $work/sim.log)"
fi
grep -E '^(unknown|rst_n|watching|[0-9]+ samples)' "$work/sim.log" || true
verdict=$(grep -E '^RESET-X (PASS|FAIL)$' "$work/sim.log" | tail -1 || true)
[ "$verdict" = "RESET-X PASS" ] || fail "control outputs are unknown after reset (log in $work/sim.log)"
if [ -n "$netlist" ]; then
  echo "reset-x: PASS on $netlist"
elif [ ${#replacements[@]} -gt 0 ]; then
  echo "reset-x: PASS on the RTL with ${replacements[*]} in place of the files of the same names"
else
  echo "reset-x: PASS on the RTL"
fi
