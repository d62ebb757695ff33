#!/bin/bash
memory_needed=${SIGNOFF_MEMORY_GB:?}
disk_needed=${SIGNOFF_DISK_GB:?}
missing=0

# COMMANDS
for command in "$@"; do
  if ! command -v "$command" > /dev/null; then
    echo "MISSING command $command"
    missing=$((missing + 1))
  fi
done

# PYTEST
# The hand-off at the end of the run tests the reference model with the python3 on PATH.
pytest=$(python3 -c 'import pytest; print(pytest.__version__)' 2> /dev/null)
if [ -z "$pytest" ]; then
  echo "MISSING pytest for $(command -v python3 || echo python3)"
  missing=$((missing + 1))
fi

# PLATFORM
if [ ! -d "$FLOW_HOME/platforms/asap7" ]; then
  echo "MISSING the ASAP7 platform in $FLOW_HOME/platforms"
  missing=$((missing + 1))
fi

# MEMORY AND SWAP
memory=$(awk '/^(MemTotal|SwapTotal):/ { kb += $2 } END { printf "%d", kb / 1048576 }' /proc/meminfo)
if [ "$memory" -lt "$memory_needed" ]; then
  echo "MISSING memory: $memory GB of memory and swap, $memory_needed GB needed"
  missing=$((missing + 1))
fi

# DISK
# A build already in build/ is overwritten by the run, so its size counts as room.
free=$(df -Pk build/. 2> /dev/null || df -Pk .)
free=$(echo "$free" | awk 'NR == 2 { print $4 }')
used=$(du -sk build/. 2> /dev/null | cut -f 1)
disk=$(( (free + ${used:-0}) / 1048576 ))
if [ "$disk" -lt "$disk_needed" ]; then
  echo "MISSING disk: $disk GB of room for build/, $disk_needed GB needed"
  missing=$((missing + 1))
fi

if [ $missing -ne 0 ]; then
  echo "prerequisites FAIL: $missing missing"
  exit 1
fi
echo "prerequisites PASS: $# commands, pytest $pytest, $memory GB of memory and swap ($memory_needed needed)," \
  "$disk GB of room for build/ ($disk_needed needed)"
