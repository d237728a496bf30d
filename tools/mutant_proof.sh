#!/bin/bash
set -euo pipefail
trap 'echo "mutant proof fail: line $LINENO of $0 exits $?"' ERR

usage="usage: tools/mutant_proof.sh 109|abort-next FOLDER"
[ $# -eq 2 ] || { echo "$usage"; exit 2; }
mutation=$1
folder=$2

top=ecmp_update_engine
engine=rtl/top/ecmp_update_engine.sv
sources="rtl/common/ecmp_pkg.sv rtl/common/ecmp_sync.sv"
threads=${PROOF_THREADS:-2}

# the checker replays its certificate beside the search: at threads 1 it took 1.75 times its
# wall time in CPU, at 2 it took 3.3, so it runs at 1 to stay within two cores
check_threads=1
wall_s=${PROOF_WALL_S:-600}

# mutations
case $mutation in
  109) from="abort_last <= 1'b0;"; to="abort_last <= 1'b1;" ;;
  abort-next) from="abort_last <= abort_seen;"; to="abort_last <= !abort_seen;" ;;
  *) echo "$usage"; exit 2 ;;
esac

fail() {
  echo "mutant proof fail: $*"
  exit 1
}

[ -n "${SS_LIBS:-}" ] || fail "SS_LIBS is not set, run through make"
for command in gatesyn eqcheck; do
  command -v $command > /dev/null || fail "$command is not installed"
done
for file in $engine $sources; do
  [ -f $file ] || fail "$file is missing"
done

rm -rf "$folder"
mkdir -p "$folder"
work=$(realpath "$folder")
mkdir -p $work/proof/in $work/netlist/in

# mutated copy, exactly one line changed
awk -v from="$from" -v to="$to" '{
  at = index($0, from)
  if (at) $0 = substr($0, 1, at - 1) to substr($0, at + length(from))
  print
}' $engine > $work/$top.sv
difference=$(diff $engine $work/$top.sv || true)
changed=$(grep -c '^>' <<< "$difference" || true)
[ "$changed" -eq 1 ] || fail "mutation $mutation changes $changed lines of $engine, not one"
line=$(sed -n '1s/c.*//p' <<< "$difference")
echo "mutant $mutation: $engine:$line: $from -> $to"

quoted_libs=$(printf "'%s', " $SS_LIBS)
quoted_libs=${quoted_libs%, }

# original as reference, mutant as netlist and as reference
gatesyn ref --top $top --threads $threads --findings $work/proof/original.findings \
  -o $work/proof/in/original.v $sources $engine > $work/proof/original.log 2>&1 \
  || fail "reference of the original, see $work/proof/original.log"
gatesyn ref --top $top --threads $threads --findings $work/netlist/mutant.findings \
  -o $work/netlist/in/mutant_rtl.v $sources $work/$top.sv > $work/netlist/mutant_rtl.log 2>&1 \
  || fail "reference of the mutant, see $work/netlist/mutant_rtl.log"
MUTANT_THREADS=$threads MUTANT_LIBS="$SS_LIBS" MUTANT_DONT_USE="${SYNTH_DONT_USE:-}" MUTANT_TOP=$top \
  MUTANT_SOURCES="$sources $work/$top.sv" MUTANT_NETLIST=$work/proof/in/mutant.v \
  gatesyn tools/mutant_netlist.tcl > $work/mutant_netlist.log 2>&1 \
  || fail "netlist of the mutant, see $work/mutant_netlist.log"
cp $work/proof/in/mutant.v $work/netlist/in/mutant.v

# netlist against the mutated RTL, under the same claim as the proof below
cat > $work/netlist/job.yaml <<EOF
input_paths:
  - ['in/mutant_rtl.v', 'in/mutant_rtl.v.boxes']
  - ['in/mutant.v', 'in/mutant_rtl.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$quoted_libs]
mode: reset
reset: {rst_n: 0}
reset_cycles: 1
golden_x: free
coarse_cells: true
clock: ['clk']
threads: $check_threads
budget_wall_s: $wall_s
report_json: report.json
log_file: eqcheck.log
EOF
status=0
(cd $work/netlist && timeout $((wall_s + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
grep -h -m 1 'Verdict:' $work/netlist/eqcheck.out | sed 's/^.*Verdict: /netlist against the mutant: /' || true
[ $status -eq 0 ] || fail "the netlist is not proved to be the mutant (exit $status), see $work/netlist/eqcheck.out"

# the original against the mutant: both from any power-up, then rst_n low for one tick and
# free from then on
cat > $work/proof/job.yaml <<EOF
input_paths:
  - ['in/original.v', 'in/original.v.boxes']
  - ['in/mutant.v', 'in/original.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$quoted_libs]
mode: reset
reset: {rst_n: 0}
reset_cycles: 1
golden_x: free
coarse_cells: true
clock: ['clk']
threads: $check_threads
budget_wall_s: $wall_s
report_json: report.json
log_file: eqcheck.log
trace_vcd: trace.vcd
EOF
start=$SECONDS
status=0
(cd $work/proof && timeout $((wall_s + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
grep -h -m 1 'Verdict:' $work/proof/eqcheck.out | sed 's/^.*Verdict: /original against the mutant: /' || true
echo "proof exit $status after $((SECONDS - start)) s"
if [ $status -ne 0 ]; then
  grep -h -m 1 'Found difference for' $work/proof/eqcheck.out | sed 's/^.*\[eqcheck\] //' || true
  if [ -f $work/proof/trace.vcd ]; then
    echo "counterexample: $work/proof/trace.vcd, the original's run"
    python3 tools/trace_table.py $work/proof/trace.vcd clk rst_n write_request write_abort 'wr_ack[0]' \
      abort_seen abort_last busy 'pending[0]' 'wr_valid[0]' 'wr_abort[0]' || true
  fi
  fail "mutant $mutation is not proved equal to the original, see $work/proof/eqcheck.out"
fi
grep -q 'Verdict: EQUIVALENT (exit 0)' $work/proof/eqcheck.out || fail "exit 0 without a verdict of EQUIVALENT"
echo "mutant $mutation: PASS"
