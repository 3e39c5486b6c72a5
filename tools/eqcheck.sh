#!/bin/bash
# tools/eqcheck.sh NETLIST [NAME]
# Proves NETLIST equal to the RTL in functional mode, in build/equiv/NAME.
# scan_en is held low, since the inferred clock gates open on it. Where the netlist has scan
# flip-flops, scan_out is taken off both designs.
set -euo pipefail

netlist=$(readlink -f "$1")
name=${2:-$(basename "$netlist" .v)}
root=$(cd "$(dirname "$0")/.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
)
cd "$root"
sources=(${RTL_FILES:-rtl/*.sv})
options=(${RTL_OPTIONS:-})
hints=${EQUIV_HINTS:-build/synth/hints}

# eqcheck refuses paths through links and inputs in its own folder
work=$(readlink -f build)/equiv/$name
rm -rf "$work"
mkdir -p "$work/in"

ref_options=()
scan=0
if grep -q "sg13g2_sdf" "$netlist"; then
  scan=1
  echo "scan flip-flops found: scan_out left out"
  ref_options+=(--remove-port scan_out)
fi
${SYNTH:-gatesyn} ref --top wce ${libs[@]/#/--lib } ${options[@]} "${ref_options[@]}" \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${sources[@]}" 2> "$work/ref.log"

# scan_out becomes an inner net of the netlist copy
if (( scan )); then
  python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+wce\s*\((.*?)\)\s*;", text, re.S)
ports = [port.strip() for port in header[1].split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
PYTHON
else
  cp "$netlist" "$work/in/net.v"
fi
cp -r "$hints" "$work/in/hints"

# an x of the RTL (a read past an end, an undriven net, a full case) lets any value pass
golden_x=free
open=$(grep -E "^(x|undriven|full_case|parallel_case) " "$work/in/ref.findings" || true)
if [[ -n $open ]]; then
  golden_x=dont_care
  echo "values that the RTL leaves open:" $open
fi

liberty=$(printf "'%s', " "${libs[@]}")
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@GOLDEN_X@|$golden_x|" \
  tools/eqcheck.yaml > "$work/job.yaml"

cd "$work"
status=0
${EQUIV:-eqcheck} --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log || tail -5 run.log
exit $status
