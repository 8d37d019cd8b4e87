#!/bin/sh
# Bench run of a release with a fault patch: tests/cases/expect_bench_fail.sh PATCH TEST [WORK]
# The copy is made from the committed sources with the release's patches, eco/rtl.patch and
# eco/test.patch unless RELEASE_PATCHES names others. With RELEASE_PERIODS naming a speed grade's
# periods.sdc, both copies run at that grade's clocks. The check passes only if the run passes
# without the fault and ends in BENCH FAIL with it.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
name=$(basename "$1" .patch)
test_name=$2
work=${3:-$root/build/checks/faults/$name}
run=${BENCH_RUN:-$root/tools/sim_bench.sh}
patches=${RELEASE_PATCHES:-eco/rtl.patch eco/test.patch}
periods=${RELEASE_PERIODS:-}

fail() {
    echo "FAULT FAIL $name: $*"
    exit 1
}

[ -f "$1" ] || fail "no patch $1"
fault=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
[ -x "$run" ] || fail "no bench runner $run"

# Copies without and with the fault
rm -rf "$work"
mkdir -p "$work/clean"
work=$(cd "$work" && pwd)
cd "$root" || fail "no project at $root"
git ls-files -z -- rtl tb model design.json | xargs -0 cp --parents -t "$work/clean" || fail "cannot copy the sources"
for file in $patches; do
    patch -d "$work/clean" -p1 --batch --forward --fuzz=0 --quiet < "$file" || fail "$file does not apply"
done
if [ -n "$periods" ]; then
    python3 grade/design_json.py --design "$work/clean/design.json" --periods "$periods" \
        --sdc "$(dirname "$periods")/func.sdc" -o "$work/clean/design.json" || fail "no clocks from $periods"
fi
cp -r "$work/clean" "$work/faulty"
# The fault names its files under build/eco/src or build/mute/src, as sign-off plants it at the
# project's root
patch -d "$work/faulty" -p4 --batch --forward --fuzz=0 --quiet < "$fault" || fail "the fault does not apply"

# A run that ends without a verdict is neither
verdict() {
    grep -E '^BENCH (PASS|FAIL)$' "$1" | tail -1
}

"$run" "$work/clean" "$test_name" "$work/clean.log"
[ "$(verdict "$work/clean.log")" = "BENCH PASS" ] || fail "+test=$test_name does not pass without the fault, log $work/clean.log"
"$run" "$work/faulty" "$test_name" "$work/faulty.log"
if [ "$(verdict "$work/faulty.log")" != "BENCH FAIL" ] || ! grep -q '^ERROR' "$work/faulty.log"; then
    fail "+test=$test_name does not fail with the fault, log $work/faulty.log"
fi
echo "FAULT PASS $name: +test=$test_name fails, $(grep -c '^ERROR' "$work/faulty.log") errors, first: $(grep -m1 '^ERROR' "$work/faulty.log" | cut -c1-160)"
