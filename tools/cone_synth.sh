#!/bin/bash
# Maps a logic cone to the named cell types alone: every other cell of the
# library is marked dont-use.
set -euo pipefail
cone=$1
netlist=$2
liberty=$3
shift 3
keep=" $* "
arguments=()
for cell in $(grep -o 'cell *( *"\?[A-Za-z0-9_]*' "$liberty" | sed 's/.*( *"\?//'); do
  case "$keep" in
    *" $cell "*) ;;
    *) arguments+=(--dont-use "$cell") ;;
  esac
done
gatesyn --top eco_cone --lib "$liberty" "${arguments[@]}" -o "$netlist" "$cone" > "${netlist%.v}.log" 2>&1
grep -c '^ *sg13g2_' "$netlist" | xargs echo "cone gates:"
