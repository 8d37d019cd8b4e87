#!/bin/sh
# Writes the copies of release 1.4's faults aimed at the release 1.5 copy:
# fixes/fault_copies.sh (from the project's root)
set -eu

for name in gate_align_closes_at_stop gate_sine_without_reads gate_readback_without_reset \
    gated_without_enable gated_mid_stream gated_status_clear_releases gated_hidden_after_clear \
    gated_polarity_idle_inverted gated_polarity_mid_stream; do
    source=tests/cases/$name.patch
    target=tests/cases/fixes_${name#gated_}.patch
    {
        head -1 "$source"
        echo "It patches the release 1.5 copy in build/fixes/src (patch -p1 at the project's root, or -p4 in a copy of build/fixes/src)."
        echo "Written by fixes/fault_copies.sh from $source."
        tail -n +3 "$source" | sed 's#^\(---\|+++\) \([ab]\)/build/gated/src/#\1 \2/build/fixes/src/#'
    } > "$target"
done
