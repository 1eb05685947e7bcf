#!/usr/bin/env bash
# Content stamp race test
#
# Takes the content stamp rule (define content_stamp ... endef) out of a
# Makefile, builds one stamp from it in a scratch folder, and makes that stamp
# from several make processes at once, round after round, the way the CI steps
# that run side by side check the synthesis stamp. It passes only when every
# make exits 0, none prints to standard error, and the stamp holds the input's
# checksum at the end.
#
#   bash tests/stamps/race.sh [MAKEFILE] [ROUNDS] [PROCESSES]
#
# MAKEFILE defaults to the project's Makefile. To see the test fail, give it a
# Makefile with a faulty rule, such as one whose scratch file name is fixed:
#   git show b54b822:Makefile > /tmp/Makefile.b54b822
#   bash tests/stamps/race.sh /tmp/Makefile.b54b822
set -u

here=$(cd "$(dirname "$0")/../.." && pwd)
makefile=${1:-$here/Makefile}
rounds=${2:-10}
procs=${3:-8}

fail() { echo "FAIL stamp-race: $*"; exit 1; }

[ -r "$makefile" ] || fail "cannot read $makefile"
rule=$(sed -n '/^define content_stamp$/,/^endef$/p' "$makefile")
[ -n "$rule" ] || fail "no content_stamp rule in $makefile"
printf '%s\n' "$rule" | tail -n 1 | grep -qx endef || fail "the content_stamp rule in $makefile has no endef"

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
seq 1 200000 > "$work/input.txt"
{
    echo "STAMPS := $work/stamps"
    printf '%s\n' "$rule"
    echo ".PHONY: FORCE"
    echo "FORCE:"
    echo "\$(eval \$(call content_stamp,race,input.txt,race test))"
} > "$work/Makefile"

status=0
for round in $(seq 1 "$rounds"); do
    pids=()
    for p in $(seq 1 "$procs"); do
        make -s -C "$work" "$work/stamps/race.sum" > "$work/out.$round.$p" 2> "$work/err.$round.$p" &
        pids+=($!)
    done
    for pid in "${pids[@]}"; do
        wait "$pid" || status=1
    done
done

errors=$(cat "$work"/err.* | wc -l)
if [ "$errors" -gt 0 ]; then
    echo "stamp-race: first error lines:"
    cat "$work"/err.* | head -n 5
fi
want=$(cd "$work" && { echo "race test"; sha256sum input.txt; })
have=$(cat "$work/stamps/race.sum" 2>/dev/null)
leftover=$(find "$work/stamps" -name '*.new' | wc -l)

runs=$((rounds * procs))
[ "$status" -eq 0 ] || fail "a make exited non-zero ($runs makes, $errors error lines)"
[ "$errors" -eq 0 ] || fail "$errors error lines from $runs makes"
[ "$have" = "$want" ] || fail "the stamp does not hold the input's checksum"
[ "$leftover" -eq 0 ] || fail "$leftover scratch files left behind"
echo "PASS stamp-race: $runs makes in $rounds rounds of $procs, no error, stamp correct"
