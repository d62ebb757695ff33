#!/bin/bash
folder=$1
logs=$2
shift 2
mkdir -p "$logs"
faults=0
fail() {
  echo "FAIL $*"
  faults=$((faults + 1))
}

# VIEWS
for view in "$@"; do
  path=$folder/$view
  if [ -d "$path" ]; then
    [ -n "$(ls -A "$path")" ] || fail "$view is an empty folder"
  elif [ ! -e "$path" ]; then
    fail "$view is missing"
  elif [ ! -s "$path" ]; then
    fail "$view is empty"
  fi
done

# CONSTRAINTS
# A hand-off SDC must stand alone: it names nothing of the sign-off installation, and a plain timer
# reads it on the level's netlist without a warning.
sdc_count=0
for view in "$@"; do
  case $view in
    *.sdc) ;;
    *) continue ;;
  esac
  path=$folder/$view
  [ -s "$path" ] || continue
  sdc_count=$((sdc_count + 1))
  if grep -q -E '/opt/signoff|at_mean_arrival|mean_clock_arrival' "$path"; then
    fail "$view names the sign-off installation or its helper"
    continue
  fi
  name=$(basename "$view" .sdc)
  level=${view%%/*}
  corner=${name##*_}
  log=$logs/$name.log
  status=0
  SDC_FOLDER=$folder SDC_LEVEL=$level SDC_CORNER=$corner SDC_FILE=$path \
    sta -no_init -no_splash -exit checks/sdc_load.tcl > "$log" 2>&1 || status=$?
  complaint=$(sed -n '/^LOAD /,$p' "$log" | grep -m 1 -i -E 'warning|error|invalid command|not found|no such file')
  if [ $status -ne 0 ] || [ -n "$complaint" ] || ! grep -q "^LOADED " "$log"; then
    fail "$view does not load cleanly (exit $status): ${complaint:-$(tail -n 1 "$log")}"
  fi
done

# REFERENCE MODEL
# The copy runs its own tests, which also read the committed vectors beside it.
if [ -d "$folder/model/tests" ]; then
  if ! PYTHONDONTWRITEBYTECODE=1 python3 -m pytest "$folder/model/tests" -q -p no:cacheprovider > "$logs/model.log" 2>&1; then
    fail "the reference model's tests fail in the hand-off copy: $(tail -n 1 "$logs/model.log")"
  fi
fi

if [ $faults -eq 0 ]; then
  echo "PASS hand-off: $# views, $sdc_count constraint files load cleanly, model tests pass"
else
  echo "FAIL hand-off: $faults faults"
  exit 1
fi
