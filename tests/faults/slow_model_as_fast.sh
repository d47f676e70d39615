#!/usr/bin/env bash
# ============================================================================
# slow_model_as_fast.sh
# Deliberate test bug: slow timing model delivered as fast
# ============================================================================

# Usage: slow_model_as_fast.sh HANDOFF_DIR
#
# The slow functional model takes the place of the fast one, as a mix-up of
# corners in the hand-off would leave it. Its arcs are far longer than the
# fast flat timing, so the timing-model check must refuse it.

set -euo pipefail

test $# -eq 1 || { echo "usage: slow_model_as_fast.sh HANDOFF_DIR"; exit 2; }
cp "$1/dbf_slow.lib" "$1/dbf_fast.lib"
echo "slow_model_as_fast: $1/dbf_fast.lib is now a copy of $1/dbf_slow.lib"
