#!/usr/bin/env bash
# Equivalence check of a layout netlist against the RTL
# run_equiv.sh --top T --netlist FILE --stages DIR.. --rtl LIST.f --work DIR --clock C.. [--blackbox M] [--budget S]
set -euo pipefail

clocks=()
stages=()
blackbox=""
budget=1800
threads=2
while [ $# -gt 0 ]; do
    case "$1" in
        --top) top=$2 ;;
        --netlist) netlist=$2 ;;
        --stages) stages+=("$2") ;;
        --rtl) rtl_list=$2 ;;
        --work) work=$2 ;;
        --clock) clocks+=("$2") ;;
        --blackbox) blackbox=$2 ;;
        --budget) budget=$2 ;;
        --threads) threads=$2 ;;
        *) echo "run_equiv.sh: unknown option $1" >&2; exit 4 ;;
    esac
    shift 2
done
here=$(dirname "$(realpath "$0")")

for input in "$netlist" "$rtl_list" $(printf '%s/hints.lec ' "${stages[@]}"); do
    if [ ! -s "$input" ]; then
        echo "equivalence: missing $input" >&2
        exit 5
    fi
done

# The checker refuses paths through a symbolic link and inputs in its own folder
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"

# Libraries of the layout, SS at all three thresholds
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in RVT LVT SLVT; do
    libraries+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
                "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
                "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
                "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
                "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done

# Reference without the scan outputs, which the RTL ties low
box_option=()
if [ -n "$blackbox" ]; then
    box_option=(--blackbox "$blackbox")
fi

# The reference knows the kit cells that the RTL instantiates: clock gates and the reset bypass
gatesyn ref --top "$top" --lib "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
    --lib "$lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz" --lib "$lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz" \
    "${box_option[@]}" \
    --remove-port scan_out --findings "$work/in/ref.findings" --threads "$threads" \
    -o "$work/in/ref.v" $(cat "$rtl_list") > "$work/ref.log" 2>&1 || { tail -5 "$work/ref.log"; exit 5; }

# Netlist copy without the scan outputs and without cells that have no pins
python3 "$here/netlist_copy.py" "$netlist" "$work/in/net.v" --top "$top" --remove-port scan_out || exit 5

# Stages of each synthesis as hints, with the boxes defined so that each stage can be read
hint_list=""
for index in "${!stages[@]}"; do
    cp -r "${stages[$index]}" "$work/in/stages$index"
    if [ -n "$blackbox" ]; then
        for stage in "$work/in/stages$index"/*.v; do
            cat "$work/in/ref.v.boxes" >> "$stage"
        done
    fi
    hint_list="$hint_list'in/stages$index', "
done

# Job
quoted() { local item; for item in "$@"; do printf "'%s', " "$item"; done; }
clock_list=$(quoted "${clocks[@]}")
library_list=$(quoted "${libraries[@]}")
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [${library_list%, }]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [${clock_list%, }]"
    if [ ${#clocks[@]} -gt 1 ]; then
        echo "control_rule: off"
    fi
    echo "constants: {scan_en: 0}"
    echo "hints: [${hint_list%, }]"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# Proof; only exit 0 is a pass
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep 'Verdict' eqcheck.out || tail -5 eqcheck.out
echo "equivalence $top: exit $status after $(( $(date +%s) - start )) s ($work)"
exit $status
