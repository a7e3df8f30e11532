#!/usr/bin/env bash
# Withdrawn macro check
set -euo pipefail

search_dir="${1:-build}"
if [ ! -d "$search_dir" ]; then
  echo "check_withdrawn: FAIL, no folder $search_dir" >&2
  exit 1
fi

# Collect every netlist outside the kit copy
mapfile -t netlists < <(find -L "$search_dir" -path '*/platform' -prune -o -type f \( -name '*.v' -o -name '*.vg' -o -name '*.def' \) -print | sort)
echo "check_withdrawn: ${#netlists[@]} netlists under $search_dir"
if [ "${#netlists[@]}" -eq 0 ]; then
  echo "check_withdrawn: FAIL, no netlist to check" >&2
  exit 1
fi

# Look for the withdrawn shape
found=0
for netlist in "${netlists[@]}"; do
  if grep -q 'fakeram_256x128' "$netlist"; then
    echo "check_withdrawn: $netlist names fakeram_256x128"
    found=1
  fi
done

if [ "$found" -ne 0 ]; then
  echo "check_withdrawn: FAIL"
  exit 1
fi
echo "check_withdrawn: PASS"
