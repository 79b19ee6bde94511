#!/bin/sh
set -eu

library_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
job_dir=$(realpath -m "$EQ_DIR")
rm -rf "$job_dir"
mkdir -p "$job_dir/in"

# LIBRARIES
# Every Vt that layout may use, so that a repaired netlist reads too.
libraries=""
for vt in RVT LVT SLVT; do
    for group in INVBUF SIMPLE AO OA SEQ; do
        libraries="$libraries $(ls $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)"
    done
done
libraries="$libraries $library_dir/fakeram7_256x256.lib"

# REFERENCE
# scan_out is tied low in the RTL and stitched in layout, so it is compared in neither design.
lib_flags=""
for library in $libraries; do lib_flags="$lib_flags --lib $library"; done
gatesyn ref --top "$EQ_TOP" $lib_flags --remove-port scan_out \
    --findings "$job_dir/in/reference.findings" -o "$job_dir/in/reference.v" $EQ_SOURCES \
    > "$job_dir/reference.log" 2>&1 || { tail -20 "$job_dir/reference.log"; exit 1; }

# Where the RTL leaves a value open (x, undriven nets, full_case or parallel_case), the netlist
# may take any value there.
open_values=$(grep -E '^(x|undriven|full_case|parallel_case) ' "$job_dir/in/reference.findings" || true)
golden_x=free
if [ -n "$open_values" ]; then
    golden_x=dont_care
    echo "the RTL leaves values open, so the golden's x may take any value:"
    echo "$open_values"
fi

# CANDIDATE
python3 tools/strip_ports.py "$EQ_NETLIST" "$job_dir/in/netlist.v" "$EQ_TOP" scan_out
if [ -d "$EQ_STAGES" ]; then
    cp -r "$EQ_STAGES" "$job_dir/in/stages"
else
    mkdir "$job_dir/in/stages"
fi

# JOB
quoted=$(for library in $libraries; do printf "'%s', " "$library"; done | sed 's/, $//')
sed -e "s|@TOP@|$EQ_TOP|" -e "s|@LIBERTY@|$quoted|" -e "s|@THREADS@|$EQ_THREADS|" -e "s|@BUDGET@|$EQ_BUDGET_S|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    tools/eqcheck.yaml > "$job_dir/job.yaml"

cd "$job_dir"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
    echo "equivalence check failed with exit $status (1 not equivalent, 2 no answer, 3 to 5 refused or could not run)"
    exit 1
fi
echo "equivalence check passed: $EQ_NETLIST"
