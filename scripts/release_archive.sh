#!/bin/bash
# Archives a release's routed layout as the start of later engineering changes:
#   scripts/release_archive.sh BUILD VERSION
# takes BUILD/flow/final/andong_uhc.def (the routed DEF that sign-off reads) and
# BUILD/flow/db/chains.json (the scan chain description of that layout), and writes them
# compressed to releases/VERSION with SHA256SUMS, the sums of both the files and their archives.
# make checks the sums each time it unpacks them (mk/route.mk).
set -euo pipefail
cd "$(dirname "$0")/.."
build=$1
version=$2
out=releases/$version
mkdir -p $out
for file in $build/flow/final/andong_uhc.def $build/flow/db/chains.json; do
  test -s $file || { echo "FAIL: $file is missing"; exit 1; }
  xz -9 -T1 -c $file > $out/$(basename $file).xz
done
{
  (cd $build/flow/final && sha256sum andong_uhc.def)
  (cd $build/flow/db && sha256sum chains.json)
  (cd $out && sha256sum andong_uhc.def.xz chains.json.xz)
} > $out/SHA256SUMS
cat $out/SHA256SUMS
