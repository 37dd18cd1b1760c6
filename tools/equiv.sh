#!/bin/bash
# Equivalence of a netlist with the RTL
set -euo pipefail

name=$1
netlist=$2
stages=$3
file_list=$4
top=driftwood_demod

# Work in the real folder, with every input one level below
work=$(realpath -m "${EQUIV_DIR:-build/equiv}")/$name
rm -rf "$work"
mkdir -p "$work/in"
echo "equiv $name: $netlist against the RTL of $file_list in $work"

# List the slow corner libraries
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
             RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist; do
  libraries+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done

# Write the reference without the scan outputs, which layout rewires
echo "equiv $name: writing the reference"
library_flags=()
for library in "${libraries[@]}"; do
  library_flags+=(--lib "$library")
done
gatesyn ref --top $top "${library_flags[@]}" -f "$file_list" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# Copy the netlist without its scan outputs, and the synthesis stages
python3 tools/drop_ports.py $top "$netlist" "$work/in/net.v" scan_out
cp -r "$stages" "$work/in/stages"

# Let an x of the RTL match any value where the reference holds one, as sign-off does
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
  echo "equiv $name: the RTL leaves values open, so golden_x is dont_care:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt" | head -5
fi

# Fill in the job
liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@GOLDEN_X@|$golden_x|" tools/equiv.yaml > "$work/job.yaml"

# Prove; only exit 0 passes
echo "equiv $name: running the check"
status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/equiv.log" 2>&1 || status=$?
grep -E 'Verdict|difference' "$work/equiv.log" | tail -3
if [ $status -ne 0 ]; then
  echo "equiv $name: FAIL (exit $status), see $work/equiv.log"
  exit 1
fi
echo "equiv $name: PASS"
