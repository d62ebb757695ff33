#!/bin/bash
# MEMORY GATE
# Holds the large processes of a sign-off run to LIMIT at a time (default 2), so that they fit in the
# machine's memory instead of swapping against each other. A yosys process over 3 GB of virtual
# memory counts as large. Past the limit the newest is stopped (SIGSTOP). A stopped one is continued,
# oldest first, when none runs, or when fewer than the limit run and the machine has more than 25 GB
# of memory available (one of the rtl check's readers grows to about 46 GB). Other processes, such as
# the sign-off command's own (up to 23 GB), are not counted but do take memory: so while more than one
# large process runs and the machine has had less than FLOOR of memory available for three polls in a
# row, the newest is stopped too. Nothing else is touched. A process is continued whenever none runs,
# so the gate never holds every process at once. On exit every stopped process is continued. Each stop
# and continue is logged with its time and the memory then available.
limit=${1:-2}
large=${MEMORY_GATE_KB:-3000000}   # kB of virtual memory
room=${MEMORY_GATE_ROOM_KB:-25000000}   # kB available before a second one continues
floor=${MEMORY_GATE_FLOOR_KB:-2000000}  # kB available below which a second one is stopped
low=0
release_all() {
  for pid in $(ps -C yosys.bin -o pid=,stat= | awk '$2 ~ /^T/ {print $1}'); do
    kill -CONT "$pid" && echo "$(date +%T) continued $pid on exit"
  done
  exit 0
}
trap release_all TERM INT EXIT
while true; do
  running=(); stopped=()
  while read -r pid stat vsz; do
    [ "$vsz" -gt $large ] || continue
    case $stat in T*) stopped+=("$pid") ;; *) running+=("$pid") ;; esac
  done < <(ps -C yosys.bin -o pid=,stat=,vsz= --sort=-etimes)
  while [ ${#running[@]} -gt "$limit" ]; do
    kill -STOP "${running[-1]}" && echo "$(date +%T) stopped ${running[-1]}"
    unset 'running[-1]'
  done
  available=$(awk '/^MemAvailable/ {print $2}' /proc/meminfo)
  if [ ${#running[@]} -gt 1 ] && [ "$available" -lt $floor ]; then low=$((low + 1)); else low=0; fi
  if [ $low -ge 3 ]; then
    kill -STOP "${running[-1]}" && echo "$(date +%T) stopped ${running[-1]} at ${available} kB available"
    unset 'running[-1]'; low=0; available=0
  fi
  while [ ${#stopped[@]} -gt 0 ] && { [ ${#running[@]} -eq 0 ] || \
        { [ ${#running[@]} -lt "$limit" ] && [ "$available" -gt $room ]; }; }; do
    kill -CONT "${stopped[0]}" && echo "$(date +%T) continued ${stopped[0]} at ${available} kB available"
    running+=("${stopped[0]}"); stopped=("${stopped[@]:1}"); available=0
  done
  sleep 5
done
