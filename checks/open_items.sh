#!/bin/sh
# Verdict of make signoff over the failures it noted.
#   sh checks/open_items.sh FAILED PENDING "CHECKS"
# FAILED lists the failed steps, one a line (absent when none failed). PENDING is
# signoff/pending, whose rows start with their key. CHECKS names the steps that a row of
# PENDING may hold open. A failed step is open when it is one of CHECKS and a row has its
# name as key; any other failure fails. A row whose key is one of CHECKS while that step
# passed is stale and fails too, as the sign-off command treats its own rows.
set -u
failed_file=$1
pending_file=$2
checks=$3
[ -r "$pending_file" ] || { echo "cannot read $pending_file"; exit 1; }
keys=$(awk '!/^[[:space:]]*(#|$)/ { print $1 }' "$pending_file")
failed=
[ -e "$failed_file" ] && failed=$(cat "$failed_file")
listed() {
    for key in $keys; do [ "$key" = "$1" ] && return 0; done
    return 1
}
openable() {
    for check in $checks; do [ "$check" = "$1" ] && return 0; done
    return 1
}
open=
unlisted=
for step in $failed; do
    if openable "$step" && listed "$step"; then open="$open $step"; else unlisted="$unlisted $step"; fi
done
stale=
for check in $checks; do
    listed "$check" || continue
    case " $failed " in *" $check "*) ;; *) stale="$stale $check" ;; esac
done
for step in $open; do
    echo "open: $(grep -E "^$step[[:space:]]" "$pending_file" | head -1)"
done
[ -z "$stale" ] || echo "stale rows of $pending_file, whose checks passed:$stale"
if [ -n "$unlisted" ]; then echo "failed:$unlisted"; exit 1; fi
[ -z "$stale" ] || exit 1
if [ -n "$open" ]; then echo "sign-off OPEN: every failure is an open item of $pending_file:$open"; exit 0; fi
echo "sign-off and own checks passed"
