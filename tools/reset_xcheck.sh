#!/bin/bash
set -euo pipefail

work=${BUILD_DIR:-build/tb}/xcheck
seed=${SEED:-1}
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
  echo "tests/reset_xcheck_tb.sv"
} > "$work/files.f"

# Extra arguments reach the bench: +skip_first_core_reset leaves the flops unknown, which
# must fail the check.
poppy sim -f "$work/files.f" --top reset_xcheck_tb --seed "$seed" "$@" > "$work/reset_xcheck.log" 2>&1 || true
grep -E "RESET XCHECK|Error|error" "$work/reset_xcheck.log" | head -20
grep -q "^RESET XCHECK PASS" "$work/reset_xcheck.log"
