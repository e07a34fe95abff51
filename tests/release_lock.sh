#!/bin/sh
# The sign-off command's lock group, run in the release tree that make writes, for each
# release configuration there. Each must report the lock as passed: N/A (no locked files
# seen from the tree), a failure, or a run whose report can't be read fails this test.
#   tests/release_lock.sh TREE
set -u
tree=${1:?usage: tests/release_lock.sh TREE}
[ -d "$tree/signoff" ] || { echo "RELEASE LOCK TEST FAILED: no release tree at $tree"; exit 1; }
out=$(mktemp -d)
trap 'rm -rf "$out"' EXIT
errors=0
for name in cowfish_tcu-eco cowfish_tcu-overflow; do
    (cd "$tree" && signoff run "signoff/$name.toml" --only lock --out "$out/$name") > "$out/$name.log" 2>&1
    verdict=$(python3 - "$out/$name/report.json" <<'PY'
import json, sys
try:
    lock = json.load(open(sys.argv[1]))["checks"]["lock"]
except (OSError, ValueError, KeyError) as err:
    print(f"no lock group in the report ({err})")
    sys.exit()
items = lock.get("items", [])
failed = [i["name"] for i in items if i.get("status") != "pass"]
if lock.get("status") == "pass" and items and not failed:
    print("pass " + "; ".join(i["text"] for i in items))
else:
    print(f"{lock.get('status')}: " + "; ".join(lock.get("notes", []) + [i["text"] for i in items]))
PY
)
    case "$verdict" in
        pass\ *) echo "$name: lock passed: ${verdict#pass }" ;;
        *) echo "FAIL: $name: lock $verdict"; tail -3 "$out/$name.log"; errors=$((errors + 1)) ;;
    esac
done
if [ $errors -ne 0 ]; then echo "RELEASE LOCK TEST FAILED: $errors of 2"; exit 1; fi
echo "RELEASE LOCK TEST PASSED: 2 configurations"
