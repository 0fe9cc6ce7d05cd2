#!/bin/sh
# Usage: tools/log_check.sh synth|layout LOG
kind=$1
log=$2
case $kind in
  synth)  pattern='\[SDC-00[24]\] [^ ]*\.sdc' ;;
  layout) pattern='\[WARNING STA-(0349|0351|0354|0361|0363|0366|047[0-9])\]|\[ERROR ' ;;
  *) echo "log_check: unknown kind $kind"; exit 2 ;;
esac
if [ ! -s "$log" ]; then
  echo "log_check: $log is missing or empty"
  exit 1
fi

# A constraint that matched nothing or an exception that was dropped
if grep -E "$pattern" "$log"; then
  echo "log_check: $log names a constraint or object that does not exist"
  exit 1
fi
