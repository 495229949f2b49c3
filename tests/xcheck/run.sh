#!/usr/bin/env bash
# Four-state reset check

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/xcheck

# Take replacement sources as rtl/NAME.sv=PATH, to run the check on a changed copy
declare -A replace=()
for argument in "$@"; do
  if [[ $argument != *=* ]]; then
    echo "usage: $0 [rtl/NAME.sv=PATH ...]"
    exit 2
  fi
  replace[${argument%%=*}]=${argument#*=}
  out=build/xcheck/replaced
done
mkdir -p "$out"
rm -f "$out/sim.vvp" "$out/sim.log" "$out/ha_slice_netlist.v"

fail() {
  echo "xcheck: $1"
  echo "0 passed, 1 failed"
  exit 1
}

# Check the tools and the kit's cell models
for tool in iverilog vvp yosys; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
platform=$FLOW_HOME/platforms/asap7
cell_models=()
cell_liberty=()
for group in AO INVBUF OA SEQ SIMPLE; do
  model=$(ls "$platform"/verilog/stdcell/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | tail -n 1)
  liberty=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_RVT_TT_nldm_*.lib* 2> /dev/null | tail -n 1)
  [ -n "$model" ] && [ -n "$liberty" ] || fail "no RVT cell model or Liberty for $group under $platform"
  cell_models+=("$model")
  cell_liberty+=("$liberty")
done

# Collect the RTL in compile order
[ -s rtl/files.txt ] || fail "rtl/files.txt is missing"
sources=()
while read -r file; do
  [ -n "$file" ] || continue
  if [ -n "${replace[$file]:-}" ]; then
    echo "xcheck: $file replaced by ${replace[$file]}"
    original=$file
    file=${replace[$original]}
    unset "replace[$original]"
  fi
  [ -f "$file" ] || fail "$file not found"
  sources+=("$file")
done < rtl/files.txt
for file in "${!replace[@]}"; do
  fail "$file is not in rtl/files.txt"
done

# Take the macro models and their Liberty views by name
macro_models=(tb/macros/*.sv)
macro_liberty=()
for model in "${macro_models[@]}"; do
  liberty=$platform/lib/NLDM/$(basename "$model" .sv).lib
  [ -f "$liberty" ] || fail "no Liberty view for $model"
  macro_liberty+=("$liberty")
done
bench=tests/xcheck/xcheck_tb.sv
echo '`timescale 1ns/1ps' > "$out/timescale.sv"

# Read the RTL directly when Icarus can
echo "xcheck: reading ${#sources[@]} RTL files with Icarus"
design=rtl
if ! iverilog -g2012 -s xcheck_tb -o "$out/sim.vvp" "$out/timescale.sv" "${sources[@]}" \
    "${macro_models[@]}" "$bench" "${cell_models[@]}" > "$out/icarus_rtl.log" 2>&1; then
  echo "xcheck: Icarus cannot read the RTL, first errors from $out/icarus_rtl.log:"
  grep -E 'error|sorry|assert' "$out/icarus_rtl.log" | grep -v 'constant selects\|ifnone' | head -n 6 | sed 's/^/  /'
  design=netlist
fi

# Otherwise elaborate with Yosys and simulate its unmapped netlist
if [ "$design" = netlist ]; then
  echo "xcheck: simulating the Yosys netlist of the elaborated RTL instead, so X follows netlist semantics"
  {
    for liberty in "${cell_liberty[@]}" "${macro_liberty[@]}"; do
      echo "read_liberty -overwrite -lib $liberty"
    done
    echo "read_slang --top ha_slice ${sources[*]}"
    echo "hierarchy -check -top ha_slice"
    echo "proc"
    echo "opt_clean"
    echo "bwmuxmap"
    echo "write_verilog -noattr $out/ha_slice_netlist.v"
  } > "$out/netlist.ys"
  if ! yosys -q -l "$out/yosys.log" -s "$out/netlist.ys" > /dev/null 2>&1; then
    grep -m 5 -i 'error' "$out/yosys.log" | sed 's/^/  /'
    fail "Yosys could not elaborate the RTL, see $out/yosys.log"
  fi
  echo "xcheck: wrote $out/ha_slice_netlist.v"
  if ! iverilog -g2012 -s xcheck_tb -o "$out/sim.vvp" "$out/timescale.sv" "$out/ha_slice_netlist.v" \
      "${macro_models[@]}" "$bench" "${cell_models[@]}" > "$out/icarus_netlist.log" 2>&1; then
    grep -E 'error' "$out/icarus_netlist.log" | head -n 5 | sed 's/^/  /'
    fail "Icarus could not build the netlist simulation, see $out/icarus_netlist.log"
  fi
fi

# Run the bench
echo "xcheck: running the bench on the $design"
timeout 600 vvp -n "$out/sim.vvp" 2>&1 | tee "$out/sim.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -n 1)
[ -n "$summary" ] || fail "the simulation ended without a result, see $out/sim.log"
if [ "$design" = netlist ]; then
  echo "xcheck: this result is for the Yosys netlist, not for the RTL read directly"
fi
[[ $summary == *" 0 failed" ]]
