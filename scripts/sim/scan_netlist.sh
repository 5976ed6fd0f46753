#!/usr/bin/env bash
# the netlist with scan of a level's layout variant: 6_final.v, else one
# written from 3_place.odb
set -euo pipefail
level="$1"
out_dir="$2"
variant="${3:-base}"
results="build/${level}/results/asap7/${level}/${variant}"
if [ -f "${results}/6_final.v" ]; then
  echo "${results}/6_final.v"
  exit 0
fi
if [ ! -f "${results}/3_place.odb" ]; then
  echo "no ${results}/6_final.v or 3_place.odb" >&2
  exit 1
fi
mkdir -p "${out_dir}"
netlist="${out_dir}/${level}_3_place.v"
if [ ! -f "${netlist}" ] || [ "${results}/3_place.odb" -nt "${netlist}" ]; then
  SCAN_ODB="${results}/3_place.odb" SCAN_NETLIST_OUT="${netlist}" \
    openroad -exit -no_init -threads 4 "$(dirname "$0")/odb_netlist.tcl" >"${out_dir}/${level}_write.log" 2>&1 || {
    echo "openroad could not write ${netlist}, see ${out_dir}/${level}_write.log" >&2
    exit 1
  }
fi
echo "${netlist}"
