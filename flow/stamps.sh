#!/usr/bin/env bash
set -euo pipefail

# stamps.sh check|write RESULTS RESULT:INPUT,INPUT,... ...
mode=$1
results=$2
shift 2
logs=${results/\/results\//\/logs\/}
level=$(basename "$(dirname "$results")")

# ORFS files in flow order, each made from files before it
orfs_files="clock_period.txt 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc
	2_1_floorplan.odb 2_1_floorplan.sdc 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb
	2_4_floorplan_pdn.odb 2_floorplan.odb 2_floorplan.sdc
	3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb 3_4_place_resized.odb 3_5_place_dp.odb
	3_place.odb 3_place.sdc 3_6_place_repair_timing.odb
	4_1_cts.odb 4_cts.odb 4_cts.sdc
	5_1_grt.odb 5_1_grt.sdc 5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc
	6_1_fill.odb 6_1_fill.sdc 6_final.sdc 6_report.log 6_final.odb 6_final.def 6_final.v 6_final.spef
	6_1_merged.gds 6_final.gds"

path() {
    case $1 in
    *.log) echo "$logs/$1" ;;
    *) echo "$results/$1" ;;
    esac
}

sums() {
    local input
    for input in $(echo "${1#*:}" | tr , ' '); do
        if [ -f "$input" ]; then
            sha256sum "$input"
        else
            echo "missing $input"
        fi
    done
    echo "settings ${STAMP_SETTINGS:-}"
}

# write: stamp every result that now exists with the sums taken before the run
if [ "$mode" = write ]; then
    for stage; do
        result=$results/${stage%%:*}
        if [ -f "$result" ] && [ -f "$result.next" ]; then
            cp "$result.next" "$result.inputs"
        fi
    done
    exit 0
fi

# check: find the first stale stage
mkdir -p "$results"
stale=
reason=
for stage; do
    name=${stage%%:*}
    result=$results/$name
    sums "$stage" > "$result.now"

    # A result that a failed run left without a stamp takes the sums that run
    # started from, as long as its inputs have not changed since.
    if [ -f "$result" ] && [ ! -f "$result.inputs" ] && cmp -s "$result.now" "$result.next"; then
        cp "$result.next" "$result.inputs"
    fi
    mv "$result.now" "$result.next"

    if [ -z "$stale" ]; then
        if [ ! -f "$result" ]; then
            reason="no result"
        elif [ ! -f "$result.inputs" ]; then
            reason="no stamp"
        elif grep -q '^missing ' "$result.next"; then
            reason="$(grep -m1 '^missing ' "$result.next")"
        elif ! cmp -s "$result.next" "$result.inputs"; then
            reason="inputs changed"
        fi
        if [ -n "$reason" ]; then
            stale=$name
        fi
    fi
done

# touch the files up to the stale stage, remove the rest
# The first stage also owns clock_period.txt, which comes before its result.
keep=yes
if [ "$stale" = "${1%%:*}" ]; then
    keep=no
fi
for name in $orfs_files; do
    if [ "$name" = "$stale" ]; then
        keep=no
    fi
    file=$(path "$name")
    if [ $keep = yes ]; then
        touch -c "$file"
    else
        rm -f "$file" "$file.inputs"
    fi
done

if [ -n "$stale" ]; then
    echo "refresh: $level runs again from $stale ($reason)"
else
    echo "refresh: $level results match their inputs"
fi
