#!/usr/bin/env bash
# ============================================================================
# passing_seed.sh : first routed seed on which every check passed
# ============================================================================
set -uo pipefail

# The committed seed comes first in the list, so it is taken when it passes.
# With none passing, the committed seed is named and the status is 1, so the
# image is still packed and read back but the stage fails.
out=${1:?route folder}
shift
for seed in "$@"; do
    checks="$out/seed$seed/checks.txt"
    if [ -s "$checks" ] && grep -q ' PASS' "$checks" && ! grep -q ' FAIL' "$checks"; then
        echo "$seed"
        exit 0
    fi
done
echo "${1:-1}"
exit 1
