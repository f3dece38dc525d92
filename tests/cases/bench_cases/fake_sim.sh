#!/bin/sh
# Stands in for the simulator: FAKE_SIM_LOGS names a log for each test, as TEST=LOG pairs.
filelist=$1 log=$3
test=$(sed -n 's/^+test=//p' "$filelist")
for pair in $FAKE_SIM_LOGS; do
  if [ "${pair%%=*}" = "$test" ]; then
    cp "$(dirname "$0")/${pair#*=}" "$log"
    grep -q '^BENCH PASS' "$log" && ! grep -q 'a_select_onehot' "$log"
    exit $?
  fi
done
exit 3
