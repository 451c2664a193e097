#!/bin/bash
# Build and run the unit smoke tests of channel_update and hold_buffer
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${UNIT_BUILD:-$root/build/unit}
mkdir -p "$out"

common=("$root/rtl/clock_gate.sv" "$root/sim/cells/ICGx2_ASAP7_75t_L.v")
update=("$root/rtl/channel_update.sv" "$root/rtl/sram_256x64.sv" "$root/rtl/sram_256x128.sv"
        "$root/sim/macros/fakeram_256x64.v" "$root/sim/macros/fakeram_256x128.v")
hold=("$root/rtl/hold_buffer.sv" "$root/rtl/sram_256x32.sv" "$root/rtl/sram_256x128.sv"
      "$root/sim/macros/fakeram7_256x32.v" "$root/sim/macros/fakeram_256x128.v")

status=0
for unit in channel_update hold_buffer; do
  echo "building ${unit}_tb"
  if [ "$unit" = channel_update ]; then
    sources=("${update[@]}")
  else
    sources=("${hold[@]}")
  fi
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --Mdir "$out/$unit" --top-module "${unit}_tb" -o "${unit}_tb" \
    "$root/tests/unit/${unit}_tb.sv" "${sources[@]}" "${common[@]}" > "$out/$unit.build.log" 2>&1
  echo "running ${unit}_tb"
  "$out/$unit/${unit}_tb" | tee "$out/$unit.log" | grep -v '^- '
  if [ "$(grep -v '^- ' "$out/$unit.log" | tail -n 1)" != "UNIT PASS" ]; then
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "UNIT PASS"
else
  echo "UNIT FAIL"
fi
exit $status
