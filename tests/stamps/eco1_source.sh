#!/usr/bin/env bash
# Patched-copy race test
#
# Copies the project into a scratch folder and, round after round from an
# empty build folder, asks for release 1.1's patched sources (make eco1-source)
# from two make processes at once: one for the 900 MHz build and one for the
# 1 GHz grade (GRADE=1g), as the CI steps on release 1.1's function and on the
# grade's placement do. Then it asks both once more with nothing changed.
# It passes only when every make exits 0, each round makes the copy exactly
# once, the last call makes it not at all, and the copy equals one that a
# single make made alone.
#
#   bash tests/stamps/eco1_source.sh [ROUNDS] [REV]
#
# The project is the working tree, or the commit REV. To see the test fail,
# give a commit whose grade build made its own copy, such as 85b51ca:
#   bash tests/stamps/eco1_source.sh 2 85b51ca
set -u

here=$(cd "$(dirname "$0")/../.." && pwd)
rounds=${1:-4}
rev=${2:-}

fail() { echo "FAIL eco1-source-race: $*"; exit 1; }

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
project=$work/project
mkdir -p "$project"
if [ -n "$rev" ]; then
    git -C "$here" archive "$rev" | tar -x -C "$project" || fail "cannot take commit $rev"
else
    rsync -a --exclude /build --exclude /.git "$here/" "$project/" || fail "cannot copy the working tree"
fi

# lines that a make prints when it has made the copy
made() { grep -c '^eco1: patched sources in .*/source$' "$@" | awk -F: '{ n += $NF } END { print n + 0 }'; }

# the reference: one make alone
make -s -C "$project" eco1-source > "$work/ref.out" 2>&1 || { cat "$work/ref.out"; fail "make eco1-source alone failed"; }
[ "$(made "$work/ref.out")" -eq 1 ] || fail "make eco1-source alone did not make the copy once"
mkdir -p "$work/ref"
cp -r "$project/build/eco1/source" "$project/build/eco1/design.json" "$work/ref/"

status=0
problems=()
for round in $(seq 1 "$rounds"); do
    rm -rf "$project/build"
    make -s -C "$project" eco1-source > "$work/out.$round.a" 2>&1 &
    a=$!
    make -s -C "$project" GRADE=1g eco1-source > "$work/out.$round.b" 2>&1 &
    b=$!
    wait "$a" || { status=1; problems+=("round $round: make eco1-source exited non-zero"); }
    wait "$b" || { status=1; problems+=("round $round: make GRADE=1g eco1-source exited non-zero"); }
    count=$(made "$work/out.$round.a" "$work/out.$round.b")
    [ "$count" -eq 1 ] || problems+=("round $round: the copy was made $count times")
    diff -r "$work/ref/source" "$project/build/eco1/source" > /dev/null 2>&1 \
        || problems+=("round $round: the copy differs from the one made alone")
    cmp -s "$work/ref/design.json" "$project/build/eco1/design.json" \
        || problems+=("round $round: the design description differs from the one made alone")
done

# nothing changed: neither build may make the copy again
make -s -C "$project" eco1-source > "$work/out.last.a" 2>&1 || problems+=("last call: make eco1-source exited non-zero")
make -s -C "$project" GRADE=1g eco1-source > "$work/out.last.b" 2>&1 || problems+=("last call: make GRADE=1g eco1-source exited non-zero")
count=$(made "$work/out.last.a" "$work/out.last.b")
[ "$count" -eq 0 ] || problems+=("last call: the copy was made again $count times with nothing changed")

if [ "${#problems[@]}" -gt 0 ] || [ "$status" -ne 0 ]; then
    printf '  %s\n' "${problems[@]}"
    echo "  output of round 1:"
    sed 's/^/    /' "$work/out.1.a" "$work/out.1.b" | head -n 20
    fail "${#problems[@]} problems in $rounds rounds"
fi
echo "PASS eco1-source-race: $rounds rounds of two makes at once made the copy once each, the same as alone; none made it again with nothing changed"
