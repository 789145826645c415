#!/usr/bin/env bash
# Failure demonstration of an own check: runs the check on a bad input and passes
# only when the check gives its own verdict of failure. A pass, a crash or a run
# that ends without the verdict line fails the demonstration.
#   expect_fail.sh LOG VERDICT_PATTERN WHAT -- COMMAND ...
# VERDICT_PATTERN is an extended regular expression for the check's failing
# verdict; WHAT names the check and the planted fault for the messages.
set -u
log=$1 pattern=$2 what=$3
shift 3
[ "${1:-}" = "--" ] && shift
mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
if grep -Eq "$pattern" "$log"; then
    grep -E "$pattern" "$log" | head -n 3
    echo "$what: the check failed, as it must"
    exit 0
fi
tail -n 20 "$log"
if [ $status -eq 0 ]; then
    echo "$what: the check passed the bad input"
else
    echo "$what: the check stopped (status $status) without its verdict of failure; see $log"
fi
exit 1
