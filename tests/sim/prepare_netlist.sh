#!/bin/bash
# ----------------------------------------------------------------------
# prepare_netlist.sh
# Netlist copy for a simulation, optionally spoiled
# ----------------------------------------------------------------------

set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: prepare_netlist.sh NETLIST SED_SCRIPT|'' COPY" >&2
  exit 2
fi
source=$1
script=$2
copy=$3

if [ ! -s "$source" ]; then
  echo "ERROR no netlist $source" >&2
  exit 1
fi
mkdir -p "$(dirname "$copy")"

if [ -n "$script" ]; then
  if [ ! -f "$script" ]; then
    echo "ERROR no script $script" >&2
    exit 1
  fi
  sed -f "$script" "$source" > "$copy.new"
  if cmp -s "$source" "$copy.new"; then
    echo "ERROR $script changes nothing in $source" >&2
    rm -f "$copy.new"
    exit 1
  fi
  echo "NOTE $copy is $source spoiled by $script"
else
  cp "$source" "$copy.new"
fi

# An unchanged copy keeps its time.
if cmp -s "$copy.new" "$copy"; then
  rm "$copy.new"
else
  mv "$copy.new" "$copy"
fi
