#!/usr/bin/env bash
# Spare-type mapping of a metal-only ECO's patch

set -o errexit -o nounset -o pipefail

# Map PATCH_V onto the cells listed in ALLOWED, one name a line, and bar every other cell of the
# slow LVT libraries. SLOW_CELL_LIBS comes from the make include.
if [[ $# -ne 3 ]]; then
  echo "usage: map_spares.sh PATCH_V MAPPED_V ALLOWED" >&2
  exit 2
fi
patch_v=$1
mapped_v=$2
allowed=$3
libraries=()
barred=()
for library in ${SLOW_CELL_LIBS:?SLOW_CELL_LIBS is not set}; do
  libraries+=(--lib "$library")
done
while read -r cell; do
  barred+=(--dont-use "$cell")
done < <(for library in ${SLOW_CELL_LIBS}; do
           if [[ $library == *.gz ]]; then zcat "$library"; else cat "$library"; fi
         done | sed -n 's/^[[:space:]]*cell[[:space:]]*([[:space:]]*"\{0,1\}\([^")]*\)"\{0,1\}[[:space:]]*).*/\1/p' \
           | sort -u | grep -vxF -f "$allowed")
echo "map_spares: ${#barred[@]} cells barred, $(wc -l < "$allowed") allowed"
gatesyn --top eco_patch "${libraries[@]}" "${barred[@]}" --threads 1 -o "$mapped_v" "$patch_v"
