#!/bin/bash
# usage: scripts/eco_cells.sh BASE.v PATCHED.v
set -euo pipefail

count() {
  awk -v pattern="$2" '$1 ~ /^sg13g2_/ && $1 ~ pattern { n++ } END { print n + 0 }' "$1"
}

base_cells=$(count "$1" .)
eco_cells=$(count "$2" .)
base_flops=$(count "$1" '^sg13g2_s?df')
eco_flops=$(count "$2" '^sg13g2_s?df')
printf '%-12s %8s %8s %6s\n' "" base eco added
printf '%-12s %8d %8d %+6d\n' cells "$base_cells" "$eco_cells" $((eco_cells - base_cells))
printf '%-12s %8d %8d %+6d\n' flops "$base_flops" "$eco_flops" $((eco_flops - base_flops))
