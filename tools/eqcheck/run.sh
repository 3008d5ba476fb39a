#!/bin/sh
# Equivalence of a layout netlist with the RTL

set -eu

# Arguments: WORK_DIR NETLIST STAGES_DIR RTL_FILE...
work=$1
netlist=$2
stages=$3
shift 3
budget=${EQUIV_BUDGET_S:-1800}

# Work in the real folder, with the inputs one folder below, as eqcheck asks
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Reference from the RTL, without the scan outputs that only the layout drives
echo "equiv: writing the reference"
libs=""
for lib in $KIT_LIBS; do
    libs="$libs --lib $lib"
done
gatesyn ref --top odc $libs --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"

# Netlist copy with the scan outputs made inner wires
echo "equiv: copying the netlist without its scan outputs"
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
ports = [port.strip() for port in head[head.index("(") + 1:].split(",")]
if "scan_out" not in ports:
    sys.exit("equiv: the netlist has no scan_out port")
head = head[:head.index("(") + 1] + ", ".join(port for port in ports if port != "scan_out")
rest, found = re.subn(r"\boutput\s+(\[7:0\])\s+scan_out;", r"wire \1 scan_out;", rest, count=1)
if not found:
    sys.exit("equiv: the netlist declares no scan_out output")
open(sys.argv[2], "w").write(head + ");" + rest)
PYTHON
cp -r "$stages" "$work/in/stages"

# Let an x of the RTL take any value where the reference's findings name one, since the
# netlist may hold either value there
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
    echo "equiv: the RTL leaves values open, so an x of the reference may be any value:"
    grep -E '^(x|undriven|full_case|parallel_case|warning) ' "$work/in/findings.txt" | sed 's/^/equiv:   /'
fi

# Job
quoted=$(for lib in $KIT_LIBS; do printf "'%s', " "$lib"; done)
sed -e "s|@LIBERTY@|[${quoted%, }]|" -e "s|@BUDGET@|$budget|" -e "s|@GOLDEN_X@|$golden_x|" "$(dirname "$0")/job.yaml.in" > "$work/job.yaml"

# Prove, where only exit 0 passes
echo "equiv: proving $netlist against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ "$status" -ne 0 ]; then
    echo "equiv: FAIL, eqcheck ended with $status (0 is equivalent, 1 different, 2 no answer)"
    exit 1
fi
echo "equiv: PASS"
