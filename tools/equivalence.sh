#!/usr/bin/env bash
# ----------------------------------------------------------------------
# equivalence.sh
# Proves one netlist equal to the RTL
# ----------------------------------------------------------------------
# tools/equivalence.sh NETLIST WORK_DIR
# Exits 0 only on a proof. Otherwise it exits with the checker's code
# (1 different, 2 undecided, 3 to 5 refused or not run) or 124 on the
# outer time limit.

set -uo pipefail

fail() {
    echo "equivalence: fail $*" >&2
    exit "${status:-5}"
}

[ $# -eq 2 ] || fail "usage: tools/equivalence.sh NETLIST WORK_DIR"
netlist=$1
work=$2

design_json=${DESIGN_JSON:-design.json}
threads=${THREADS:-4}
budget=${EQUIVALENCE_BUDGET:-360}
scan_outputs=scan_out

for command in gatesyn eqcheck python3 tclsh timeout; do
    command -v $command > /dev/null || fail "$command is not on the path"
done
for file in "$netlist" "$design_json" tools/eqcheck_job.yaml.in scripts/remove_ports.py flow/platform.tcl; do
    [ -f "$file" ] || fail "$file does not exist"
done
netlist=$(realpath "$netlist")

# ----------------------------------------------------------------------
# Design facts
# ----------------------------------------------------------------------

top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design_json") \
    || fail "no top in $design_json"
rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_json") \
    || fail "no files in $design_json"
clocks=$(python3 -c 'import json, sys; print(", ".join(repr(c["port"]) for c in json.load(open(sys.argv[1]))["clocks"]))' "$design_json") \
    || fail "no clocks in $design_json"
liberty=$(echo 'source flow/platform.tcl; puts [join $liberty(SS) \n]' | tclsh) \
    || fail "flow/platform.tcl gives no libraries"
[ -n "$liberty" ] || fail "flow/platform.tcl gives no libraries"

# ----------------------------------------------------------------------
# Working folder
# ----------------------------------------------------------------------
# The checker refuses a path through a symbolic link and inputs in its
# own folder, so it runs in the real path with its inputs in in/.

mkdir -p "$work" || fail "cannot make $work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out"
mkdir -p "$work/in"

# ----------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------

library_options=$(printf -- '--lib %s ' $liberty)
gatesyn ref --top "$top" $library_options --threads "$threads" \
    --remove-port $scan_outputs \
    -o "$work/in/ref.v" --findings "$work/in/ref_findings.txt" \
    $rtl_files > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; fail "no reference, see $work/ref.log"; }
if grep -q '^stop ' "$work/in/ref_findings.txt"; then
    fail "the reference stopped: $(grep '^stop ' "$work/in/ref_findings.txt" | head -3)"
fi

# ----------------------------------------------------------------------
# Netlist copy
# ----------------------------------------------------------------------
# The scan outputs are rewired by the layout and tied low in the RTL,
# so they leave both designs and the check holds scan_en low.

python3 scripts/remove_ports.py "$netlist" "$work/in/netlist.v" "$top" $scan_outputs \
    || fail "cannot remove $scan_outputs from $netlist"

# ----------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------

liberty_list=$(printf "'%s', " $liberty)
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBERTY@|${liberty_list%, }|" \
    -e "s|@CLOCKS@|$clocks|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@BUDGET@|$budget|" \
    tools/eqcheck_job.yaml.in > "$work/job.yaml"
if grep -q '@[A-Z]*@' "$work/job.yaml"; then
    fail "unfilled fields in $work/job.yaml"
fi

# ----------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------
# The outer limit catches a run that overstays its own budget.

start=$(date +%s)
(cd "$work" && timeout $((budget + 60)) eqcheck --config job.yaml > eqcheck.out 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))

verdict=$(grep -h 'Verdict:' "$work/eqcheck.out" | tail -1 | sed 's/.*Verdict: //')
echo "equivalence: $netlist in $seconds s, exit $status"
echo "equivalence: ${verdict:-no verdict, see $work/eqcheck.out}"

if [ $status -ne 0 ]; then
    grep -v 'search is at work' "$work/eqcheck.out" | tail -20 >&2
    fail "$netlist is not proved equal to the RTL (exit $status)"
fi

# A pass needs the report to agree with the exit code.
if ! python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "EQUIVALENT")' "$work/report.json"; then
    status=5
    fail "exit 0 without an equivalent verdict in $work/report.json"
fi
echo "equivalence: pass $netlist"
