#!/usr/bin/env bash
# ============================================================================
# route_results.sh : router DRC and slack against signoff/pending
# ============================================================================

# Usage: tools/route_results.sh ROUTE_LOG, from the project's root. A miss
# fails unless signoff/pending lists its key (route_drc, route_setup,
# route_hold).

set -u
log=$1

drc=$(grep -o 'Number of violations = [0-9]*' "$log" | tail -n 1 | grep -o '[0-9]*$')
setup=$(grep '^worst slack max' "$log" | tail -n 1 | awk '{print $4}')
hold=$(grep '^worst slack min' "$log" | tail -n 1 | awk '{print $4}')

echo "router DRC violations: ${drc:-not found}"
echo "worst setup slack: ${setup:-not found} ps"
echo "worst hold slack: ${hold:-not found} ps"
if [ -z "$drc" ] || [ -z "$setup" ] || [ -z "$hold" ]; then
  echo "the route log lacks a figure"
  exit 1
fi

pending() {
  grep -q "^$1[[:space:]]" signoff/pending
}

status=0
if [ "$drc" -gt 0 ] && ! pending route_drc; then
  echo "router DRC violations are not listed in signoff/pending"
  status=1
fi
if awk "BEGIN {exit !($setup < 0)}" && ! pending route_setup; then
  echo "negative setup slack is not listed in signoff/pending"
  status=1
fi
if awk "BEGIN {exit !($hold < 0)}" && ! pending route_hold; then
  echo "negative hold slack is not listed in signoff/pending"
  status=1
fi
exit $status
