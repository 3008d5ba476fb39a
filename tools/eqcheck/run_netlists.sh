#!/bin/sh
# Equivalence of a layout netlist with a synthesized netlist of the same RTL, where some of
# the layout's registers are spare flops that took the synthesized registers
#
# Arguments: WORK_DIR GOLDEN_NETLIST CANDIDATE_NETLIST REGISTER_MAP
# The map has a line 'REGISTER SPARE_CELL' for each such register. The copy of the
# candidate that is proved gives each spare cell the name of the synthesized register's
# cell, since eqcheck pairs registers by their cells' names; nothing else changes.

set -eu

work=$1
golden=$2
candidate=$3
map=$4
budget=${EQUIV_BUDGET_S:-1800}

mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

echo "equiv: copying both netlists without their scan outputs, spare flops named as their registers"
python3 - "$golden" "$candidate" "$map" "$work/in/golden.v" "$work/in/candidate.v" <<'PYTHON'
import re, sys
golden_path, candidate_path, map_path, golden_out, candidate_out = sys.argv[1:]

def without_scan_out(path):
    text = open(path).read()
    head, rest = text.split(");", 1)
    ports = [port.strip() for port in head[head.index("(") + 1:].split(",")]
    if "scan_out" not in ports:
        sys.exit(f"equiv: {path} has no scan_out port")
    head = head[:head.index("(") + 1] + ", ".join(port for port in ports if port != "scan_out")
    rest, found = re.subn(r"\boutput\s+(\[7:0\])\s+scan_out;", r"wire \1 scan_out;", rest, count=1)
    if not found:
        sys.exit(f"equiv: {path} declares no scan_out output")
    return head + ");" + rest

golden = without_scan_out(golden_path)
candidate = without_scan_out(candidate_path)
pairs = []
for number, line in enumerate(open(map_path), 1):
    if line.startswith("#") or not line.strip():
        continue
    fields = line.split()
    if len(fields) != 2:
        sys.exit(f"equiv: {map_path}:{number} is not 'REGISTER SPARE_CELL'")
    pairs.append(fields)
if not pairs:
    sys.exit(f"equiv: {map_path} names no register")
for register, spare in pairs:
    # the synthesized register's cell: its name, escaped, then the cell kind's suffix
    cells = re.findall(r"\s(\\" + re.escape(register) + r"(?:\$\S*)?)\s+\(", golden)
    if len(cells) != 1:
        sys.exit(f"equiv: {len(cells)} cells of {golden_path} are named for register {register}, not one")
    candidate, found = re.subn(r"(\s)" + re.escape(spare) + r"(\s+\()", lambda match: match.group(1) + cells[0] + " " + match.group(2), candidate)
    if found != 1:
        sys.exit(f"equiv: {found} cells of {candidate_path} are named {spare}, not one")
    print(f"equiv:   {spare} proved as {cells[0]}")
open(golden_out, "w").write(golden)
open(candidate_out, "w").write(candidate)
PYTHON

quoted=$(for lib in $KIT_LIBS; do printf "'%s', " "$lib"; done)
sed -e "s|@LIBERTY@|[${quoted%, }]|" -e "s|@BUDGET@|$budget|" "$(dirname "$0")/job_netlists.yaml.in" > "$work/job.yaml"

# Prove, where only exit 0 passes
echo "equiv: proving $candidate against $golden"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ "$status" -ne 0 ]; then
    echo "equiv: FAIL, eqcheck ended with $status (0 is equivalent, 1 different, 2 no answer)"
    exit 1
fi
echo "equiv: PASS"
