#!/bin/bash
# MEMORY GATE
# Holds the large processes of one sign-off run to LIMIT at a time, so that they fit in the
# machine's memory instead of swapping against each other. Only the processes that descend from ROOT,
# the process that runs the sign-off command, are counted, stopped or continued, so that other runs on
# the same machine are left alone. A yosys process over 3 GB of virtual memory counts as large. Past
# the limit the newest is stopped (SIGSTOP). A stopped one is continued, oldest first, when none runs,
# or when fewer than the limit run and the machine has more than ROOM of memory available. Other
# processes, such as the sign-off command's own and the router sessions of its checks, are not
# counted but do take memory: so while more than one large process runs and the machine
# has had less than FLOOR of memory available for three polls in a row, the newest is stopped too. A
# process is continued whenever none runs, so the gate never holds every process at once. The gate ends
# with ROOT, and on exit it continues every process that it stopped and that is still stopped. Each stop
# and continue is logged with its time and the memory then available.
limit=$1
root=$2
large=${MEMORY_GATE_KB:-3000000}   # kB of virtual memory
room=${MEMORY_GATE_ROOM_KB:-25000000}   # kB available before a second one continues
floor=${MEMORY_GATE_FLOOR_KB:-2000000}  # kB available below which a second one is stopped
low=0
if [ -z "$root" ] || [ ! -d "/proc/$root" ]; then
  echo "usage: memory_gate.sh LIMIT ROOT, where ROOT is the PID of a running sign-off run"
  exit 2
fi
echo "$(date +%T) gate on the processes under $root, limit $limit"

# STOPPED BY THE GATE
# The PIDs that the gate stopped stay in its charge even when their parent ends. PIDs are reused
# (pid_max can be as low as 32768), so one is dropped once it no longer names a stopped yosys process.
declare -A held=()
release_all() {
  for pid in "${!held[@]}"; do
    read -r name stat < <(ps -o comm=,stat= -p "$pid")
    if [ "$name" = yosys.bin ] && [[ $stat == T* ]]; then
      kill -CONT "$pid" && echo "$(date +%T) continued $pid on exit"
    fi
    unset "held[$pid]"
  done
  exit 0
}
trap release_all TERM INT EXIT

# POLL
# The large yosys processes under ROOT, and those that the gate holds, oldest first.
while [ -d "/proc/$root" ]; do
  running=(); stopped=()
  while read -r pid stat vsz; do
    [ "$vsz" -gt $large ] || continue
    case $stat in T*) stopped+=("$pid") ;; *) running+=("$pid") ;; esac
  done < <(ps -e -o pid=,ppid=,stat=,vsz=,comm= --sort=-etimes | awk -v root="$root" -v held="${!held[*]}" '
    BEGIN { split(held, list, " "); for (i in list) kept[list[i]] = 1 }
    { parent[$1] = $2 }
    $5 == "yosys.bin" { count++; pids[count] = $1; fields[count] = $1 " " $3 " " $4 }
    END {
      for (i = 1; i <= count; i++) {
        inside = (pids[i] in kept)
        p = parent[pids[i]]
        for (step = 0; !inside && p > 1 && step < 100; step++) {
          inside = (p == root)
          p = parent[p]
        }
        if (inside) print fields[i]
      }
    }')
  for pid in "${!held[@]}"; do
    [[ " ${stopped[*]} " == *" $pid "* ]] || unset "held[$pid]"
  done

  while [ ${#running[@]} -gt "$limit" ]; do
    kill -STOP "${running[-1]}" && held[${running[-1]}]=1 && echo "$(date +%T) stopped ${running[-1]}"
    unset 'running[-1]'
  done

  available=$(awk '/^MemAvailable/ {print $2}' /proc/meminfo)
  if [ ${#running[@]} -gt 1 ] && [ "$available" -lt $floor ]; then low=$((low + 1)); else low=0; fi
  if [ $low -ge 3 ]; then
    kill -STOP "${running[-1]}" && held[${running[-1]}]=1 && echo "$(date +%T) stopped ${running[-1]} at ${available} kB available"
    unset 'running[-1]'; low=0; available=0
  fi

  while [ ${#stopped[@]} -gt 0 ] && { [ ${#running[@]} -eq 0 ] || \
        { [ ${#running[@]} -lt "$limit" ] && [ "$available" -gt $room ]; }; }; do
    kill -CONT "${stopped[0]}" && unset "held[${stopped[0]}]" && \
      echo "$(date +%T) continued ${stopped[0]} at ${available} kB available"
    running+=("${stopped[0]}"); stopped=("${stopped[@]:1}"); available=0
  done
  sleep 5
done
