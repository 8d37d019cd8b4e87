#!/bin/sh
# Writes the copies of release 1.1's polarity faults aimed at the release 1.6 copy:
# mend/fault_copies.sh (from the project's root)
set -eu

for name in polarity_idle_inverted polarity_mid_stream; do
    source=tests/cases/$name.patch
    target=tests/cases/mend_$name.patch
    {
        head -1 "$source"
        echo "It patches the release 1.6 copy in build/mend/src (patch -p1 at the project's root, or -p4 in a copy of build/mend/src)."
        echo "Written by mend/fault_copies.sh from $source."
        tail -n +3 "$source" | sed 's#^\(---\|+++\) \([ab]\)/build/eco/src/#\1 \2/build/mend/src/#'
    } > "$target"
done
