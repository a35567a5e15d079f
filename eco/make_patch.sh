#!/bin/bash
# Writes eco/reset_fixes.patch from a work tree that holds the patched
# files: the difference between this checkout and that tree, for the files
# the ECO changes or adds.
set -euo pipefail
patched=$1
files="rtl/top/vrf_rst.sv rtl/top/vrf_issue.sv model/gen_cases.py tests/cases/core_reset.hex
  tb/reset_pairs/huaihe_vrf_reset_pairs_tb.sv mk/reset_pairs.mk scripts/mutant_equiv/cluster_env.sv"
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
for file in $files; do
    mkdir -p "$work/a/$(dirname "$file")" "$work/b/$(dirname "$file")"
    [ -f "$file" ] && cp "$file" "$work/a/$file"
    cp "$patched/$file" "$work/b/$file"
done
{
    echo "ECO of release 1.0's top: iss_ready held low by both reset stages, and the"
    echo "handshake resets decided once on ring_clk, with the tests that release 1.0"
    echo "fails. Written by eco/make_patch.sh; make eco-src applies it to a copy."
    echo
    (cd "$work" && diff -ruN a b || true) | sed -E 's/^(---|\+\+\+) (\S+)\t.*/\1 \2/'
} > eco/reset_fixes.patch
grep -c '^diff ' eco/reset_fixes.patch
