#!/bin/bash
# Equivalence of a chest netlist against the RTL with eqcheck
# Arguments: work folder, netlist, synthesis stages folder, RTL files.
# eqcheck refuses paths through links and inputs in its own folder, so the
# job runs in the real work folder with its inputs one folder below.
set -euo pipefail

work=$(realpath -m "$1")
netlist=$2
stages=$3
shift 3
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

rm -rf "$work"
mkdir -p "$work/in"

libs=()
for vt in L R SL; do
    for group in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                 OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib; do
        libs+=("$lib_dir/asap7sc7p5t_$group")
    done
done
for sram in fakeram_256x128 fakeram7_256x256 fakeram_256x64; do
    libs+=("$lib_dir/$sram.lib")
done
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done

# reference without the scan outputs, which the RTL ties low
gatesyn ref --top chest "${lib_args[@]}" --remove-port scan_out -o "$work/in/ref.v" \
    --findings "$work/in/findings.txt" "$@"

# netlist copy whose scan outputs are plain wires
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"\boutput\s+(\[7:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ";" + body)
PYTHON

cp -r "$stages" "$work/in/stages"

# A register that an ECO put on a spare flop carries the spare's instance
# name, so the stages' register list is given that name as a hint. The file
# in CHEST_REGISTER_RENAMES holds one 'synthesis_instance layout_instance'
# pair a line.
if [ -n "${CHEST_REGISTER_RENAMES:-}" ]; then
    test -s "$CHEST_REGISTER_RENAMES" || { echo "eqcheck_job: no renames in $CHEST_REGISTER_RENAMES"; exit 1; }
    awk -F '\t' -v OFS='\t' '
        NR == FNR {
            if (split($0, pair, /[ \t]+/) != 2) { print "eqcheck_job: bad rename line " FNR > "/dev/stderr"; exit 1 }
            rename[pair[1]] = pair[2]; wanted++; next
        }
        ($3 in rename) { $3 = rename[$3]; done++ }
        { print }
        END { if (done != wanted) { print "eqcheck_job: " done + 0 " of " wanted " renames found in the register list" > "/dev/stderr"; exit 1 } }
    ' "$CHEST_REGISTER_RENAMES" "$stages/ladder.txt" > "$work/in/stages/ladder.txt"
fi

# job
# Two clocks, so the pulse guard is off; scan_en is held at 0, the functional
# mode. Both resets are held long enough to pass the reset synchronizers and
# their aligned copies.
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'chest'"
    echo "verilog_design2_top: 'chest'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'reg_clk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "reset: {rst_n: 0, reg_rst_n: 0}"
    echo "reset_cycles: 8"
    echo "hints: ['in/stages']"
    echo "threads: 8"
    echo "budget_wall_s: 3600"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
