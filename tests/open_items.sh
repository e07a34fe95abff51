#!/bin/sh
# The verdict of make signoff on made-up failures and pending rows.
set -u
dir=$(mktemp -d)
trap 'rm -rf "$dir"' EXIT
verdict() { sh "$(dirname "$0")/../checks/open_items.sh" "$dir/failed" "$dir/pending" "check-a check-b" > "$dir/out" 2>&1; echo $?; }
errors=0
expect() {
    got=$(verdict)
    if [ "$got" != "$1" ]; then echo "FAIL: $2: exit $got, expected $1"; cat "$dir/out"; errors=$((errors + 1)); fi
}
printf 'release-x  not signed off\ncheck-a    10 nets miss\n' > "$dir/pending"
rm -f "$dir/failed"; printf 'release-x  not signed off\n' > "$dir/pending"; expect 0 "nothing failed, no row"
printf 'check-a\n' > "$dir/failed"; printf 'check-a    10 nets miss\n' > "$dir/pending"; expect 0 "listed failure"
grep -q "sign-off OPEN" "$dir/out" || { echo "FAIL: listed failure not reported OPEN"; errors=$((errors + 1)); }
printf 'check-b\n' > "$dir/failed"; expect 1 "failure without a row"
printf 'signoff\n' > "$dir/failed"; printf 'signoff  open\n' > "$dir/pending"; expect 1 "a step that no row may hold"
rm -f "$dir/failed"; printf 'check-a    10 nets miss\n' > "$dir/pending"; expect 1 "stale row"
printf 'check-a\n' > "$dir/failed"; rm -f "$dir/pending"; expect 1 "no pending file"
printf 'check-a\n' > "$dir/failed"; printf '# check-a\ncheck-ab  other\n' > "$dir/pending"; expect 1 "a comment or a longer key"
if [ $errors -ne 0 ]; then echo "OPEN ITEMS TEST FAILED: $errors"; exit 1; fi
echo "OPEN ITEMS TEST PASSED: 7 cases"
