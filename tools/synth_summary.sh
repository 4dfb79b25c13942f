#!/bin/bash
# Summary of a synthesis run: size, flops, threshold mix and cells by unit
set -euo pipefail
dir=$1
netlist=$(ls "$dir"/*.v)

awk '$2 ~ /^[0-9.]+$/ && $3 ~ /_ASAP7_75t_/ {
         n = split($3, part, "_"); vt = part[n]
         cells += $1; count[vt] += $1; area += $2
         if ($3 ~ /^(DFF|SDF)/) flops += $1
         if ($3 ~ /^ICG/) gates += $1
     }
     $3 ~ /^fake/ { macros += $1; macro_area += $2 }
     END {
         printf "cells          %8d\n", cells
         printf "flops          %8d\n", flops
         printf "clock gates    %8d\n", gates
         printf "cell area      %10.1f um2\n", area
         printf "macros         %8d (%.1f um2)\n", macros, macro_area
         printf "threshold mix  LVT %.1f%%  RVT %.1f%%  SLVT %.1f%%\n", 100 * count["L"] / cells, 100 * count["R"] / cells, 100 * count["SL"] / cells
     }' "$dir/cells.rpt"

echo "cells by unit"
grep -oE '^  [A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ \\?[A-Za-z0-9_]+[./]?' "$netlist" \
    | awk '{ unit = $2; sub(/^\\/, "", unit); if (unit !~ /[.\/]$/) unit = "(top)"; else sub(/[.\/]$/, "", unit); count[unit]++ }
           END { for (unit in count) printf "  %-16s %7d\n", unit, count[unit] }' | sort -k2 -n -r
