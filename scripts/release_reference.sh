#!/bin/sh
# Builds a release's commit in a clone of its own and writes the release's
# abstracts (LEF) and its layouts' die, rows, pins and macro places, which
# every later build of the same outline is held to.
# usage: scripts/release_reference.sh COMMIT OUT [WORK]
#   scripts/release_reference.sh 2aea57b reference/release-1.0
# WORK defaults to build/reference-COMMIT; the clone builds with THREADS=8.
set -eu
commit=$1
out=$2
work=${3:-build/reference-$commit}
root=$(git rev-parse --show-toplevel)
full=$(git -C "$root" rev-parse "$commit^{commit}")

if [ ! -d "$work/.git" ]; then
  rm -rf "$work"
  git clone -q --no-checkout "$root" "$work"
  git -C "$work" checkout -q "$full"
fi
[ "$(git -C "$work" rev-parse HEAD)" = "$full" ] || { echo "$work holds another commit"; exit 1; }
mkdir -p "$work/build"
make -C "$work" THREADS=8 build/dpu_tile/views/dpu_tile.lef build/dpu_tile/pnr/final.def \
  build/dpu_cluster/views/dpu_cluster.lef build/dpu_cluster/pnr/final.def

mkdir -p "$out"
for level in dpu_tile dpu_cluster; do
  python3 "$root/scripts/release_reference.py" --commit "$commit" --full "$full" \
    --command "scripts/release_reference.sh $commit $out" \
    --lef "$work/build/$level/views/$level.lef" --def "$work/build/$level/pnr/final.def" \
    --macros fakeram_256x64 fakeregfile_64x64 dpu_tile --out "$out/$level"
done
