#!/bin/bash
set -euo pipefail

work=${BUILD_DIR:-build/tb}/clock_sweep
captures=${CAPTURES:-7.0 8.0 9.0}
ratios=${RATIOS:-1.005 1.01 1.02 1.04 1.064 1.08 1.10 1.12}
engines=${ENGINES:-verilator four-state}
jobs=${JOBS:-4}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$work"

# SOURCES
{
  echo "+define+FUNCTIONAL"
  echo "+incdir+tb"
  echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))'
} > "$work/files.f"

# VERILATOR BUILD
# The two largest files of the root module hold the bench's processes. Compiled with
# optimization they take over twenty minutes, so they join the slow class, which is
# built without it.
if [[ " $engines " == *" verilator "* ]]; then
  rm -rf "$work/obj"
  verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --output-groups 4 --output-split-cfuncs 1000 --top-module cowfish_tcu_tb --prefix Vbench \
    -f "$work/files.f" --Mdir "$work/obj" -o bench > "$work/build.log" 2>&1
  largest=$(ls -S "$work"/obj/Vbench___024root__*.cpp | grep -v Slow | head -2 | xargs -n 1 basename | sed 's/\.cpp$//')
  python3 - "$work/obj/Vbench_classes.mk" $largest <<'EOF'
import sys
path, names = sys.argv[1], sys.argv[2:]
text = open(path).read()
for name in names:
    text = text.replace(f"  {name} \\\n", "", 1)
moved = "".join(f"  {name} \\\n" for name in names)
text = text.replace("VM_CLASSES_SLOW += \\\n", "VM_CLASSES_SLOW += \\\n" + moved, 1)
open(path, "w").write(text)
EOF
  make -s -C "$work/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0 >> "$work/build.log" 2>&1
fi

# RUNS
# Every run of the design description at every pair of periods, the core period being
# the capture period divided by the ratio
run_one() {
  local engine capture ratio core plusargs name log status result
  IFS='|' read -r engine capture ratio core plusargs <<< "$1"
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  mkdir -p "$work/$engine/${capture}_$ratio"
  log=$work/$engine/${capture}_$ratio/$name.log
  status=0
  if [ "$engine" = verilator ]; then
    timeout 900 "$work/obj/bench" $plusargs +period_ns="$core" +cap_period_ns="$capture" > "$log" 2>&1 || status=$?
  else
    tools/bench_sim.sh "$work/files.f" "$log" $plusargs +period_ns="$core" +cap_period_ns="$capture" || status=$?
  fi
  result=fail
  if [ "$status" -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    result=pass
  fi
  echo "$engine|$capture|$ratio|$core|$name|$result" > "$log.result"
}
export -f run_one
export work

rm -rf "$work/verilator" "$work/four-state"
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > "$work/runs.txt"
for engine in $engines; do
  for capture in $captures; do
    for ratio in $ratios; do
      core=$(awk "BEGIN { printf \"%.4f\", $capture / $ratio }")
      while read -r plusargs; do
        echo "$engine|$capture|$ratio|$core|$plusargs"
      done < "$work/runs.txt"
    done
  done
done > "$work/jobs.txt"

# The first four-state run elaborates alone, so the others find its cache
if [[ " $engines " == *" four-state "* ]]; then
  grep -m 1 "^four-state|" "$work/jobs.txt" | xargs -d '\n' -n 1 bash -c 'run_one "$0"'
fi
xargs -d '\n' -n 1 -P "$jobs" bash -c 'run_one "$0"' < "$work/jobs.txt"

# TABLE
cat "$work"/*/*/*.result | python3 -c '
import sys
rows = {}
engines = []
for line in sys.stdin:
    engine, capture, ratio, core, name, result = line.strip().split("|")
    if engine not in engines:
        engines.append(engine)
    cell = rows.setdefault((float(capture), float(ratio), core), {}).setdefault(engine, [0, 0, []])
    cell[1] += 1
    if result == "pass":
        cell[0] += 1
    else:
        cell[2].append(name)
print(" ".join(["capture ns", "ratio", "core ns"] + engines))
passed = failed = 0
for key in sorted(rows):
    cells = []
    for engine in engines:
        good, total, bad = rows[key].get(engine, [0, 0, []])
        passed += good
        failed += total - good
        cells.append(f"{good}/{total}" + (" (" + ",".join(sorted(bad)) + ")" if bad else ""))
    print(" ".join([f"{key[0]:.1f}", f"{key[1]:.3f}", key[2]] + cells))
print(f"{passed} passed, {failed} failed")
' | tee "$work/table.txt"
! grep -q "fail" <(cat "$work"/*/*/*.result | cut -d'|' -f6)
