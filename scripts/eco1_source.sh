#!/usr/bin/env bash
# Patched copy of the sources for release 1.1
#
#   eco1_source.sh STAMP SOURCE DESIGN PREFIX [PATCH ...]
#
# Copies design.json, rtl, tb and model into SOURCE, applies each PATCH, and
# writes DESIGN, a copy of the design description whose file names start with
# PREFIX, so that sign-off reads the patched sources.
#
# Several make processes can ask for the copy at once (the CI steps on release
# 1.1 and on the speed grade run side by side). The builders take turns on a
# lock beside SOURCE, and SOURCE.sum keeps the content stamp that the copy was
# made from: a builder that finds the copy made from the same stamp leaves it
# alone, dates included, so a copy that another process reads is never removed
# under it and nothing made from it is made again.
set -euo pipefail

[ $# -ge 4 ] || { echo "usage: $0 STAMP SOURCE DESIGN PREFIX [PATCH ...]" >&2; exit 2; }
stamp=$1 source=$2 design=$3 prefix=$4
shift 4

mkdir -p "$(dirname "$source")"
exec 9> "$source.lock"
flock 9

if [ -f "$design" ] && [ -f "$source.sum" ] && cmp -s "$stamp" "$source.sum"; then
    echo "eco1: patched sources in $source already made from the same inputs"
    exit 0
fi

rm -rf "$source" "$source.sum" "$design"
mkdir -p "$source"
cp -r design.json rtl tb model "$source/"
for patch in "$@"; do
    echo "eco1: applying $patch"
    patch -d "$source" -p1 --no-backup-if-mismatch < "$patch"
done
python3 - "$source/design.json" "$prefix" "$design.new" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
prefix = sys.argv[2]
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["model"] = prefix + design["model"]
json.dump(design, open(sys.argv[3], "w"), indent=2)
PY
mv "$design.new" "$design"
cp "$stamp" "$source.sum"
echo "eco1: patched sources in $source"
