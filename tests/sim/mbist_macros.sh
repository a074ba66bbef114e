#!/bin/bash
# ----------------------------------------------------------------------
# mbist_macros.sh
# Clean MBIST run and one planted fault per macro
# ----------------------------------------------------------------------

set -uo pipefail

if [ $# -lt 6 ]; then
  echo "usage: mbist_macros.sh TABLE rtl|flat FLAGS|all JOBS SECONDS FOLDER COMMAND..." >&2
  exit 2
fi
table=$1
form=$2
flags=$3
jobs=$4
limit=$5
folder=$6
shift 6
command=("$@")

if [ ! -s "$table" ]; then
  echo "ERROR no macro table $table"
  echo "MBIST-MACROS FAIL"
  exit 1
fi
if [ "$flags" = all ]; then
  flags=$(awk '!/^#/ {print $1}' "$table" | tr '\n' ' ')
  if [ "$(wc -w <<< "$flags")" -ne 48 ]; then
    echo "ERROR $table lists $(wc -w <<< "$flags") macros, not 48"
    echo "MBIST-MACROS FAIL"
    exit 1
  fi
fi
mkdir -p "$folder"
rm -f "$folder"/*.log "$folder"/*.status

# One run: its log, exit status and wall time
run() {
  local name=$1
  shift
  local start
  start=$(date +%s.%N)
  timeout "$limit" "${command[@]}" "$@" > "$folder/$name.log" 2>&1
  echo "$? $(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN {print end - start}')" > "$folder/$name.status"
}

# runs in parallel, at most JOBS at a time
names=(clean)
run clean &
for flag in $flags; do
  path=$(awk -v flag="$flag" -v column="$([ "$form" = flat ] && echo 3 || echo 2)" \
             '$1 == flag {print $column}' "$table")
  if [ -z "$path" ]; then
    echo "ERROR flag $flag is not in $table"
    continue
  fi
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  names+=("fault_$flag")
  run "fault_$flag" "+macro_fault=$path/u_macro" "+macro_id=$flag" &
done
wait

# judge every run
named=0
expected=0
failed=0
for name in "${names[@]}"; do
  log="$folder/$name.log"
  status=missing
  seconds=-
  if [ -f "$folder/$name.status" ]; then
    read -r status seconds < "$folder/$name.status"
  fi
  if [ "$name" = clean ]; then
    flag=none
    path=-
  else
    flag=${name#fault_}
    path=$(awk -v flag="$flag" '$1 == flag {print $2}' "$table")
    expected=$((expected + 1))
  fi
  read_out=$(sed -n 's/^MBIST_ID failing //p' "$log" 2>/dev/null | head -1)
  verdict=pass
  if [ "$status" = 124 ]; then
    verdict="fail, time-out after $limit s"
  elif [ "$status" != 0 ]; then
    verdict="fail, exit status $status"
  elif ! grep -q '^MBIST-NETLIST PASS' "$log"; then
    verdict="fail, $(grep -m1 '^MBIST-NETLIST FAIL' "$log" || echo 'no verdict line')"
  elif [ "$read_out" != "$flag" ]; then
    verdict="fail, read out '$read_out'"
  fi
  printf "MBIST-RUN %-9s %-45s read %-5s %7.1f s  %s\n" "$flag" "$path" "${read_out:--}" \
         "$([ "$seconds" = - ] && echo 0 || echo "$seconds")" "$verdict"
  if [ "$verdict" != pass ]; then
    failed=$((failed + 1))
    grep -E '^(ERROR|MBIST_STAT)' "$log" 2>/dev/null | head -5 | sed 's/^/    /'
  elif [ "$name" != clean ]; then
    named=$((named + 1))
  fi
done

echo "FIGURE macros_named $named of $expected"
if [ "$failed" -eq 0 ] && [ "$named" -eq "$expected" ] && [ "$expected" -gt 0 ]; then
  echo "MBIST-MACROS PASS"
else
  echo "MBIST-MACROS FAIL $failed of ${#names[@]} runs"
  exit 1
fi
