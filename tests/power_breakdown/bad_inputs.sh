#!/usr/bin/env bash
set -u -o pipefail

if [ $# -ne 5 ] || [ -z "$5" ] || [ -z "${POWER_LIBS:-}" ]; then
    echo "usage: POWER_LIBS='LIB ...' $0 POWER_DIR ACTIVITY NETLIST LIMITS OUT_DIR"
    exit 1
fi
power_dir=$(realpath "$1")
activity=$(realpath "$2")
netlist=$(realpath "$3")
limits=$(realpath "$4")
out=$5
script=$(realpath "$(dirname "$0")/../../scripts/power_breakdown.py")
jobs=${JOBS:-4}
for file in "$power_dir/instances.tsv" "$activity" "$netlist" "$limits"; do
    [ -s "$file" ] || { echo "bad_inputs: no input $file"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

# CASE FOLDERS
# Each case starts from links to the good inputs and replaces the one it spoils.
start() {
    dir=$out/$1
    mkdir -p "$dir/power"
    ln -s "$power_dir/instances.tsv" "$dir/power/instances.tsv"
    ln -s "$activity" "$dir/activity.tcl"
    ln -s "$netlist" "$dir/netlist.v"
    ln -s "$limits" "$dir/limits.toml"
    echo "$POWER_LIBS" > "$dir/libs"
}

spoil() {
    rm -f "$1"
    cat > "$1"
}

# Field 3 of an instance row, internal power, with total_w kept equal to the sum.
set_internal() {
    awk -F'\t' -v OFS='\t' -v name="$1" -v watts="$2" \
        '$1 == name { $3 = watts; $6 = $3 + $4 + $5 } { print }' "$power_dir/instances.tsv"
}

# INSTANCES
start no_instances
rm "$out/no_instances/power/instances.tsv"

start empty_instances
spoil "$out/empty_instances/power/instances.tsv" < /dev/null

start short_instances
head -n 200000 "$power_dir/instances.tsv" | spoil "$out/short_instances/power/instances.tsv"

start cut_line
head -c 8000017 "$power_dir/instances.tsv" | spoil "$out/cut_line/power/instances.tsv"

start no_column
cut -f1-4,6 "$power_dir/instances.tsv" | spoil "$out/no_column/power/instances.tsv"

start missing_field
awk -F'\t' -v OFS='\t' 'NR == 1000 { print $1, $2, $3, $5, $6; next } { print }' "$power_dir/instances.tsv" \
    | spoil "$out/missing_field/power/instances.tsv"

start not_a_number
awk -F'\t' -v OFS='\t' 'NR == 2000 { $3 = "1.2e-9x" } { print }' "$power_dir/instances.tsv" \
    | spoil "$out/not_a_number/power/instances.tsv"

start listed_twice
{ cat "$power_dir/instances.tsv"; grep -m1 'accumulator_q' "$power_dir/instances.tsv"; } \
    | spoil "$out/listed_twice/power/instances.tsv"

start extra_instance
{ cat "$power_dir/instances.tsv"; printf 'ghost_buffer\tBUFx2_ASAP7_75t_R\t1e-9\t1e-9\t1e-12\t2.001e-9\n'; } \
    | spoil "$out/extra_instance/power/instances.tsv"

start total_off
awk -F'\t' -v OFS='\t' '/^u_readout.valid_q/ { $6 += 5e-5 } { print }' "$power_dir/instances.tsv" \
    | spoil "$out/total_off/power/instances.tsv"

start macro_low
set_internal u_bank_xe.u_memory.u_macro 0.004 | spoil "$out/macro_low/power/instances.tsv"

start report_off
printf '{"figures": {"power_mw": 90.0}}\n' > "$out/report_off/report.json"

# A renamed register leaves every unit, so the dump shadows fall in other.
start other_share
sed 's/u_cell\.shadow_q/u_cell.keep_q/g' "$power_dir/instances.tsv" | spoil "$out/other_share/power/instances.tsv"
sed 's/u_cell\.shadow_q/u_cell.keep_q/g' "$activity" | spoil "$out/other_share/activity.tcl"
sed 's/u_cell\.shadow_q/u_cell.keep_q/g' "$netlist" | spoil "$out/other_share/netlist.v"

# ACTIVITY
start activity_cut
head -n 100000 "$activity" | spoil "$out/activity_cut/activity.tcl"

start activity_line
sed '500s/.*/set "::so::activity(clk_a)" {2e+09}/' "$activity" | spoil "$out/activity_line/activity.tcl"

start activity_pin
grep -v -F 'u_bank_xe.u_memory.u_macro.rclk)' "$activity" | spoil "$out/activity_pin/activity.tcl"

# NETLIST, LIBERTY AND LIMITS
start no_netlist
rm "$out/no_netlist/netlist.v"

start netlist_cut
head -n 60000 "$netlist" | spoil "$out/netlist_cut/netlist.v"

start netlist_statement
sed 's/^endmodule/ assign lag_valid = reg_ack;\nendmodule/' "$netlist" | spoil "$out/netlist_statement/netlist.v"

start no_liberty
echo "$POWER_LIBS" | sed 's/fakeregfile_64x64/fakeregfile_64x64_missing/' > "$out/no_liberty/libs"

start no_adder
grep -v '^macro_mw' "$limits" | spoil "$out/no_adder/limits.toml"

# RUNS
declare -A expected=(
    [no_instances]='cannot read'
    [empty_instances]='is empty'
    [short_instances]="instances (first"
    [cut_line]='fields where the header has 6'
    [no_column]='has no column leakage_w'
    [missing_field]='line 1000: 5 fields'
    [not_a_number]='line 2000: a power that is not a number'
    [listed_twice]='is listed 2 times in instances.tsv'
    [extra_instance]='ghost_buffer of'
    [total_off]='0.050 mW apart'
    [macro_low]='more than its internal power of 4.000 mW'
    [report_off]='differs from the 90.000 mW'
    [other_share]='"other" holds'
    [activity_cut]='cut short'
    [activity_line]='line 500: not an activity line'
    [activity_pin]='has no activity for 1 pins'
    [no_netlist]='cannot read'
    [netlist_cut]='ends before endmodule'
    [netlist_statement]='a statement that is not read'
    [no_liberty]='fakeregfile_64x64_missing.lib: No such file'
    [no_adder]='has no [power] macro_mw'
)

run() {
    dir=$out/$1
    python3 "$script" --power-dir "$dir/power" --netlist "$dir/netlist.v" --activity "$dir/activity.tcl" \
        --liberty $(cat "$dir/libs") --limits "$dir/limits.toml" > "$dir/run.log" 2>&1
    echo $? > "$dir/status"
}

for name in "${!expected[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    run "$name" &
done
wait

failed=0
for name in $(printf '%s\n' "${!expected[@]}" | sort); do
    dir=$out/$name
    message=$(grep -m1 -F "${expected[$name]}" "$dir/run.log")
    if [ "$(cat "$dir/status")" -ne 0 ] && [ -n "$message" ]; then
        echo "$name: fails as it must: ${message#FAIL: }"
    else
        echo "$name: status $(cat "$dir/status"), no failure '${expected[$name]}' in $dir/run.log"
        failed=1
    fi
done
[ $failed -eq 0 ] && echo "bad_inputs: all ${#expected[@]} bad inputs fail" || echo "bad_inputs: FAIL"
exit $failed
