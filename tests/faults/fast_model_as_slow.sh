#!/usr/bin/env bash
# ============================================================================
# fast_model_as_slow.sh
# Deliberate test bug: fast timing model delivered as slow
# ============================================================================

# Usage: fast_model_as_slow.sh HANDOFF_DIR
#
# The fast functional model takes the place of the slow one, as a mix-up of
# corners in the hand-off would leave it. Its arcs are far shorter than the
# slow flat timing, so the timing-model check must refuse it.

set -euo pipefail

test $# -eq 1 || { echo "usage: fast_model_as_slow.sh HANDOFF_DIR"; exit 2; }
cp "$1/dbf_fast.lib" "$1/dbf_slow.lib"
echo "fast_model_as_slow: $1/dbf_slow.lib is now a copy of $1/dbf_fast.lib"
