#!/bin/bash
# ==========================================================================
# prove.sh: eqcheck job of a layout netlist against the RTL
# ==========================================================================
set -euo pipefail

# PROVE_TOP, PROVE_NETLIST, PROVE_FILES, PROVE_CLOCKS and PROVE_DIR come
# from make; PROVE_BLACKBOX names hardened blocks. PROVE_STAGES holds the
# synthesis hints that relate the RTL to the netlist, and is left empty
# for a netlist that another RTL's synthesis made. PROVE_EXPECT=unequal
# passes only on a counterexample.
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
    libs+=("$nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
           "$nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
           "$nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
           "$nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
           "$nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeregfile_64x64 fakeram7_64x256 fakeram7_128x64; do
    libs+=("$nldm/$macro.lib")
done
if [ -n "${PROVE_BLACKBOX:-}" ]; then
    libs+=("$(realpath "$PROVE_BLOCK_LIB")")
fi

# eqcheck refuses links and inputs in its own folder, so the job runs in
# the real folder with its inputs one level down.
dir=$(realpath -m "$PROVE_DIR")
rm -rf "$dir"
mkdir -p "$dir/in"
cd "$dir"

# Reference without the scan outputs, which the RTL ties low
boxes=()
for block in ${PROVE_BLACKBOX:-}; do
    boxes+=(--blackbox "$block")
done
(cd "$OLDPWD" && gatesyn ref --top "$PROVE_TOP" $(printf -- '--lib %s ' "${libs[@]}") "${boxes[@]}" \
    --remove-port scan_out --findings "$dir/in/findings.txt" -o "$dir/in/ref.v" $PROVE_FILES) > ref.log 2>&1

# The netlist without them too: the port becomes an inner wire.
python3 - "$(realpath "$OLDPWD/$PROVE_NETLIST")" in/net.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header_end = text.index(");")
header = text[:header_end]
header = re.sub(r",\s*scan_out\b", "", header, count=1)
header = re.sub(r"\bscan_out\s*,", "", header, count=1)
text = header + text[header_end:]
text = re.sub(r"\boutput\s+(\[\d+:0\]\s+)?scan_out;", r"wire \1scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
PY

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$PROVE_TOP'"
    echo "verilog_design2_top: '$PROVE_TOP'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$(printf "'%s', " $PROVE_CLOCKS | sed 's/, $//')]"
    [ "$(echo $PROVE_CLOCKS | wc -w)" -gt 1 ] && echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    [ -n "${PROVE_STAGES:-}" ] && echo "hints: ['$(realpath "$OLDPWD/$PROVE_STAGES")']"
    echo "threads: ${PROVE_THREADS:-8}"
    echo "budget_wall_s: 1800"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > job.yaml

# The search for a relation between free registers does not repeat: on
# revision B's partition netlist, 1 run of 6 at 8 threads ended with no
# answer (exit 2, "no relation between the registers was found") and the
# other 5 proved it, on the same inputs; under load 4 of 6 ended so. A
# run with no answer is never taken as a pass: the job runs again, up to
# PROVE_ATTEMPTS times, and only a verdict (exit 0 or 1) ends it. Each
# attempt's log is kept as run_N.log.
attempts=${PROVE_ATTEMPTS:-3}
attempt=0
while :; do
    attempt=$((attempt + 1))
    status=0
    eqcheck --config job.yaml > run.log 2>&1 || status=$?
    cp run.log "run_$attempt.log"
    grep -o 'Verdict: .*' run.log | cut -c1-160 || true
    [ $status -eq 2 ] && [ $attempt -lt "$attempts" ] || break
    echo "prove: no answer in attempt $attempt of $attempts, running the job again"
done
[ $status -ne 2 ] || echo "prove: no answer in $attempt attempts"
if [ "${PROVE_EXPECT:-equal}" = unequal ]; then
    [ $status -eq 1 ] || { echo "prove: no counterexample (eqcheck exit $status)"; tail -n 5 run.log; exit 1; }
    echo "prove: unequal, as expected"
    exit 0
fi
[ $status -eq 0 ] || { tail -n 5 run.log; exit 1; }
