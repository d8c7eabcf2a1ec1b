#!/usr/bin/env bash
set -euo pipefail

status=$1
log=$2

grep -h 'Verdict:' "$log" | tail -1
if [ "$status" != 1 ]; then
  echo "eqcheck ended with exit $status, not 1 (not equivalent)"
  exit 1
fi

# the counterexample ends at a difference on a port or a box pin
grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' "$log"
grep 'Found difference for PO: ' "$log"
