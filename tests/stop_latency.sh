#!/bin/bash
set -euo pipefail

work=${BUILD_DIR:-build/tb}/stop_latency
bound=${BOUND:-9}                   # BOUND=6 must fail
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$work"

{
  echo "+define+FUNCTIONAL"
  echo "+incdir+tb"
  echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
  echo "tb/tcu_device.sv"
  echo "tb/tcu_tap_driver.sv"
  echo "tb/cowfish_tcu_tb.sv"
  echo "tests/stop_latency_tb.sv"
} > "$work/files.f"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module stop_latency_tb \
  -f "$work/files.f" --Mdir "$work/obj" -o stop_latency -j 4 > "$work/build.log" 2>&1
"$work/obj/stop_latency" +test=stop_latency +keep_delivered +bound="$bound" +period_ns=7.518 > "$work/run.log" 2>&1
grep -E "^FIGURE stop_latency|^STOP LATENCY|^FIFO output" "$work/run.log"

# The same isolated miscompares with CTRL.status_no_stop at 1 and a status in every
# header. The latency must not change with the bit.
"$work/obj/stop_latency" +test=stop_latency +status_no_stop +keep_delivered +bound="$bound" +period_ns=7.518 \
  > "$work/run_status_no_stop.log" 2>&1
grep -E "^FIGURE stop_latency|^STOP LATENCY|^FIFO output" "$work/run_status_no_stop.log"

grep -q "^STOP LATENCY PASS" "$work/run.log"
grep -q "^STOP LATENCY PASS" "$work/run_status_no_stop.log"
plain=$(sed -n 's/^FIGURE stop_latency_cycles //p' "$work/run.log")
no_stop=$(sed -n 's/^FIGURE stop_latency_status_no_stop_cycles //p' "$work/run_status_no_stop.log")
if [ "$plain" != "$no_stop" ]; then
  echo "STOP LATENCY FAIL: $no_stop cycles with status_no_stop 1 against $plain with 0"
  exit 1
fi
