#!/bin/sh
# The kit's SRAM models OR a write into the old word, so corrected copies are
# made in the build folder.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out="${RCU_UNIT_OUT:-$root/build/rate}"
kit="$FLOW_HOME/platforms/asap7/verilog"
tests="${*:-workload cases_a}"
mkdir -p "$out"

for ram in fakeram7_256x256 fakeram_256x64; do
  sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      -e '/^ *specify/,/^ *endspecify/d' "$kit/$ram.v" > "$out/$ram.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$out/$ram.v"
done

files=$(python3 -c "import json; d = json.load(open('$root/designs/rcu_top.json')); print(' '.join(d['files'] + d['bench']['files']))")
cd "$root"
verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 --Mdir "$out/obj" --prefix Vrate \
  --top-module rcu_rate_tb -o rcu_rate_tb "$out/fakeram7_256x256.v" "$out/fakeram_256x64.v" \
  $files tests/unit/rcu_rate_tb.sv > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
make -s -C "$out/obj" -f Vrate.mk -j "${NUM_CORES:-4}" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
  >> "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

failed=0
for test in $tests; do
  log="$out/$test.log"
  "$out/obj/rcu_rate_tb" +verilator+seed+1 +test="$test" +period_ns=1.25 > "$log" 2>&1 || true
  grep -E "^(case [a-z0-9]+: [0-9.]+ Mpixel|re-encode rate|engine rate: port [0-9],|ERROR|BENCH|RATE)" "$log"
  if grep -q "^BENCH PASS" "$log" && grep -q "^RATE PASS" "$log"; then
    echo "$test: pass"
  else
    echo "$test: FAIL"
    failed=$((failed + 1))
  fi
done
[ "$failed" -eq 0 ]
