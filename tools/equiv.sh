#!/bin/sh
# Proves a netlist of the flow equal to the RTL: equiv.sh TOP NETLIST STAGES WORKDIR RTL...
set -eu
top=$1 netlist=$2 stages=$3 work=$4
shift 4
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

# The netlist must come from the sources under proof. Synthesis keeps a copy of what it
# read beside the netlist, and a source that differs from its copy stops the check here.
# A netlist of a later stage names the synthesized netlist's copy in EQUIV_SOURCES.
sources=${EQUIV_SOURCES:-${netlist%.v}.sources}
if [ -n "${EQUIV_SOURCES:-}" ] && [ ! -d "$sources" ]; then
  echo "equiv.sh: no record of the synthesized sources in $sources" >&2
  exit 4
fi
if [ -d "$sources" ]; then
  for source in "$@"; do
    [ -f "$source" ] || continue
    if ! cmp -s "$source" "$sources/$(basename "$source")"; then
      echo "equiv.sh: $source is not the file that synthesis read; synthesize again" >&2
      exit 4
    fi
  done
fi

# The checker refuses inputs in its working folder and paths through links, so the
# inputs go one folder below a real working folder.
mkdir -p "$work/in"
work=$(realpath "$work")
cp "$netlist" "$work/in/net.v"
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

libs=""
for vt in LVT RVT SLVT; do
  for group in SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
               AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz; do
    libs="$libs $platform/lib/NLDM/asap7sc7p5t_$group"
  done
done
libs="$libs $platform/lib/NLDM/fakeram7_64x256.lib $platform/lib/NLDM/fakeram_32x46.lib"

lib_args=""
lib_list=""
for lib in $libs; do
  lib_args="$lib_args --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
done

box_args=""
for box in ${EQUIV_BLACKBOXES:-}; do
  box_args="$box_args --blackbox $box"
done

# Outputs that the netlist lacks, such as the scan outputs of a stitched netlist, which
# has them taken off its copy.
port_args=""
for port in ${EQUIV_REMOVE_PORTS:-}; do
  port_args="$port_args --remove-port $port"
done

${GATESYN:-gatesyn} ref --top "$top" $lib_args $box_args $port_args -o "$work/in/ref.v" \
  --findings "$work/ref_findings.txt" "$@" > "$work/ref.log" 2>&1

# An x that the RTL leaves (a read past an end, a case without default) may take any
# value in the netlist, which golden_x: dont_care allows.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/ref_findings.txt"; then
  golden_x=dont_care
fi

# Every clock of the design is listed. With more than one, the control rule is off, so
# glitches and crossings are left to the crossing check of the sign-off run.
clock_list=""
for clock in ${EQUIV_CLOCKS:-clk}; do
  clock_list="$clock_list${clock_list:+, }'$clock'"
done
control_rule=""
if [ "$(echo ${EQUIV_CLOCKS:-clk} | wc -w)" -gt 1 ]; then
  control_rule="
control_rule: off"
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clock_list]
constants: {scan_en: 0}$control_rule
hints: ['in/stages']
budget_wall_s: 1200
threads: ${THREADS:-8}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
${EQCHECK:-eqcheck} --config job.yaml
