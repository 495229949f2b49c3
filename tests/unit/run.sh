#!/usr/bin/env bash
# Unit benches

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/unit
jobs=${UNIT_JOBS:-4}
mkdir -p "$out"

passed=0
failed=0

# Build one bench with Verilator: name, then its sources
build() {
  local name=$1
  shift
  echo "building $name"
  rm -rf "$out/$name"
  mkdir -p "$out/$name"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j "$jobs" \
      --top-module "${name}_tb" -Mdir "$out/$name/obj" -o sim "$@" \
      > "$out/$name/build.log" 2>&1; then
    echo "FAIL $name: build failed, see $out/$name/build.log"
    return 1
  fi
}

# Run one bench: name, then plusargs
run() {
  local name=$1
  shift
  local label="$name${*:+ $*}"
  local suffix="$*"
  suffix=${suffix//[^a-z0-9]/_}
  local log="$out/$name/run$suffix.log"
  if [ ! -x "$out/$name/obj/sim" ]; then
    echo "FAIL $label: not built"
    failed=$((failed + 1))
    return
  fi
  timeout 120 "$out/$name/obj/sim" "$@" > "$log" 2>&1
  if grep -q '^TEST PASS' "$log" && ! grep -q '^TEST FAIL' "$log"; then
    echo "PASS $label"
    passed=$((passed + 1))
  else
    echo "FAIL $label, see $log"
    grep -m 5 '^error' "$log"
    failed=$((failed + 1))
  fi
}

cells=tests/unit/kit_cells.sv

build secded rtl/secded_encode.sv rtl/secded_decode.sv tests/unit/secded_tb.sv
run secded

build clocking rtl/clock_mux.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv $cells tests/unit/clocking_tb.sv
run clocking

build ram rtl/dir_ram.sv rtl/payload_ram.sv rtl/replay_ram.sv tb/macros/fakeram_256x128.sv \
  tb/macros/fakeregfile_64x64.sv tb/macros/fakeregfile_32x46.sv tests/unit/ram_tb.sv
run ram

build cmd_fifo rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/cmd_fifo.sv $cells tests/unit/cmd_fifo_tb.sv
run cmd_fifo +fclk_ps=1250 +uclk_ps=1429 +seed=1
run cmd_fifo +fclk_ps=1250 +uclk_ps=1429 +seed=2
run cmd_fifo +fclk_ps=1429 +uclk_ps=1250 +seed=3
run cmd_fifo +fclk_ps=1250 +uclk_ps=1250 +seed=4

build cfg_port rtl/sync_2ff.sv rtl/reset_sync.sv rtl/cfg_port.sv tests/unit/cfg_port_tb.sv
for seed in 1 2 3 4; do
  run cfg_port +seed=$seed
done

build mesh_in rtl/clock_gate.sv rtl/mesh_in.sv $cells tests/unit/mesh_in_tb.sv
run mesh_in +seed=1
run mesh_in +seed=2

build rsp_in rtl/secded_encode.sv rtl/secded_decode.sv rtl/rsp_in.sv tests/unit/rsp_in_tb.sv
run rsp_in

build credit_counter rtl/credit_counter.sv tests/unit/credit_counter_tb.sv
run credit_counter

# Check that the macro models also elaborate in Icarus
echo "building ram models in Icarus"
echo '`timescale 1ns/1ps' > "$out/ram/timescale.sv"
if iverilog -g2012 -o "$out/ram/icarus.vvp" "$out/ram/timescale.sv" rtl/dir_ram.sv rtl/payload_ram.sv rtl/replay_ram.sv \
    tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_64x64.sv tb/macros/fakeregfile_32x46.sv \
    tests/unit/ram_tb.sv > "$out/ram/icarus_build.log" 2>&1 \
    && timeout 120 vvp -n "$out/ram/icarus.vvp" > "$out/ram/icarus.log" 2>&1 \
    && grep -q '^TEST PASS' "$out/ram/icarus.log"; then
  echo "PASS ram icarus"
  passed=$((passed + 1))
else
  echo "FAIL ram icarus, see $out/ram/icarus_build.log and $out/ram/icarus.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
