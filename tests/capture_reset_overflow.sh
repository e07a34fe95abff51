#!/bin/bash
set -euo pipefail

work=${BUILD_DIR:-build/tb}/capture_reset_overflow
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$work"

{
  echo "+define+FUNCTIONAL"
  echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
  echo "tb/tcu_device.sv"
  echo "tests/capture_reset_overflow_tb.sv"
} > "$work/files.f"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module capture_reset_overflow_tb \
  -f "$work/files.f" --Mdir "$work/obj" -o capture_reset_overflow -j 4 > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  echo "CAPTURE RESET OVERFLOW FAIL: build, see $work/build.log"
  exit 1
}

# Plusargs pass through, so +no_hold runs the reset without the held stage.
status=0
"$work/obj/capture_reset_overflow" "$@" > "$work/run.log" 2>&1 || status=$?
grep -E "^CAPTURE RESET OVERFLOW" "$work/run.log" || true
if [ "$status" -ne 0 ] || grep -q "^CAPTURE RESET OVERFLOW FAIL" "$work/run.log" \
    || ! grep -q "^CAPTURE RESET OVERFLOW PASS" "$work/run.log"; then
  if ! grep -q "^CAPTURE RESET OVERFLOW FAIL" "$work/run.log"; then
    tail -5 "$work/run.log"
    echo "CAPTURE RESET OVERFLOW FAIL: exit status $status, no verdict in $work/run.log"
  fi
  exit 1
fi
