#!/bin/bash
set -u

top=$1
testbench=$2
netlist=$3
include=$4
log=$5
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# SOURCES
# The kit's cell and memory models are read as they stand, without their timing.
list=$(dirname "$log")/$top.f
sources="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v
    $memories/RM_IHPSG13_2P_256x32_c2_bm_bist.v $memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
    $memories/RM_IHPSG13_1P_256x64_c2_bm_bist.v $memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    $netlist $testbench"
for file in $sources; do
    if [ ! -r "$file" ]; then
        echo "$top: cannot read $file"
        exit 1
    fi
done
{ echo "+incdir+$include"; printf '%s\n' $sources; } > "$list"

# SIMULATION
# Poppy exits 1 on $error; a run also fails unless the testbench reports a pass.
timeout 1800 poppy sim -f "$list" -nospecify --top "$top" --threads 3 --seed 1 > "$log" 2>&1
status=$?
tail -n 25 "$log"
if [ $status -ne 0 ] || ! grep -q "PASSED" "$log"; then
    echo "$top: simulation failed (exit $status), see $log"
    exit 1
fi
