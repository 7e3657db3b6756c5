#!/bin/sh
run_dir=$1
cd "$run_dir" || exit 5

start=$(date +%s)
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -h -e "Found difference" -e "Verdict" eqcheck.out | sed 's/^.*\[eqcheck\] //'
case $status in
    0) echo "PASS equivalence: the netlist equals the RTL ($seconds s)" ;;
    1) echo "FAIL equivalence: not equivalent, see $run_dir/eqcheck.log ($seconds s)" ;;
    2) echo "FAIL equivalence: no answer within the budget ($seconds s)" ;;
    *) echo "FAIL equivalence: the checker refused the job or did not run (exit $status), see $run_dir/eqcheck.out" ;;
esac
exit $status
