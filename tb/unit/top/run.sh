#!/bin/sh
# Top unit testbenches: tb/unit/top/run.sh [xbar req regport regsplit cluster]; FOURSTATE=1 runs them in the four-state simulator (tools/fourstate.sh)
cd "$(dirname "$0")/../../.." || exit 1
benches=${*:-"xbar req regport regsplit cluster"}
out=${UNIT_OUT:-build/top/unit}
mkdir -p "$out"
failed=0

for bench in $benches; do
  list=tb/unit/top/$bench.f
  top=${bench}_tb
  log=$out/$bench.log

  if [ -n "$FOURSTATE" ]; then
    tools/fourstate.sh "$list" "$top" > "$log" 2>&1
  else
    verilator --binary --timing --assert -Wno-fatal -Wno-TIMESCALEMOD -Wno-ZERODLY -j 2 --timescale 1ps/1ps \
      --top-module "$top" -f "$list" --Mdir "$out/$bench" -o "$top" > "$out/$bench.build.log" 2>&1 &&
      "$out/$bench/$top" > "$log" 2>&1
  fi

  grep "^FIGURE" "$log"
  if grep -q "^BENCH PASS" "$log" && ! grep -q "^BENCH FAIL" "$log"; then
    echo "$top passed"
  else
    echo "$top failed, see $log"
    failed=$((failed + 1))
  fi
done

[ "$failed" -eq 0 ]
