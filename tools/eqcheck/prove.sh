#!/bin/bash
set -euo pipefail

top=$1
folder=$2
netlist=$3
hints=$4
shift 4

# eqcheck refuses a path through a symbolic link and inputs in its own folder
work=$(realpath -m "$folder")
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"

# the scan outputs carry the stitched chains, which the RTL ties low, so both sides drop them
python3 - "$work/in/net.v" <<'EOF_PY'
import re
import sys
path = sys.argv[1]
text = open(path).read()
head = re.search(r"module\s+\w+\s*\(([^;]*?)\);", text)
ports = [port for port in head.group(1).split(",") if port.strip() != "scan_out"]
text = text[:head.start(1)] + ",".join(ports) + text[head.end(1):]
text = re.sub(r"^(\s*)output(\s+\[[^\]]*\])?\s+scan_out;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
open(path, "w").write(text)
EOF_PY
cp -r "$hints" "$work/in/stages"

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA; do
    libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)")
  done
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeram_256x64.lib" "$lib_dir/fakeregfile_128x64.lib")

lib_words=()
for lib in "${libs[@]}"; do
  lib_words+=(--lib "$lib")
done
$SYNTH ref --top "$top" "${lib_words[@]}" --remove-port scan_out -o "$work/in/ref.v" --findings "$work/in/ref.found" "$@" > "$work/ref.log" 2>&1

listed=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${listed%, }|" tools/eqcheck/job.yaml > "$work/job.yaml"

# only exit 0 is a proof: 1 is a difference and 2 no answer
cd "$work"
$EQCHECK --config job.yaml > run.log 2>&1 || { tail -n 20 run.log; exit 1; }
grep -m1 'Verdict' run.log
touch equivalent
