#!/usr/bin/env bash
# =============================================================================
# reset_four_state.sh : four-state reset simulation of the RTL in Icarus
# =============================================================================

set -u

rtl_dir=${RESET_RTL:-rtl}
out_dir=${RESET_OUT:-build/sims/reset}
copy_dir=$out_dir/rtl

rm -rf "$copy_dir"
mkdir -p "$copy_dir"
cp "$rtl_dir"/*.sv "$copy_dir"/

# -----------------------------------------------------------------------------
# Icarus adaptations of the copy
# -----------------------------------------------------------------------------

# Icarus 13 rejects a select on a function result and a variable index into a
# packed array followed by a bit or part select. Each such expression is
# rewritten into an equal one in the copy only; rtl/ is left as it is.
sed -i \
  -e 's/^\( *\)assign r_next_line = next_window(r_resolved)\[47:5\];/\1logic [47:0] r_next_window;\n\1assign r_next_window = next_window(r_resolved);\n\1assign r_next_line = r_next_window[47:5];/' \
  -e 's/^\( *\)assign region_upper = region_read_data\[t_region_odd\]\[UPPER_BITS-1:0\];/\1assign region_upper = t_region_odd ? region_read_data[1][UPPER_BITS-1:0] : region_read_data[0][UPPER_BITS-1:0];/' \
  "$copy_dir/btb_fetch_pipeline.sv"
sed -i \
  -e "s/if (staged_region\[i\]\[0\])/if (staged_region[i] \& 9'd1)/" \
  -e "s/pending_region\[i\]\[0\] == a\[0\]/(pending_region[i] \& 9'd1) == {8'd0, a[0]}/" \
  -e 's/= pending_region\[i\]\[8:1\];/= pending_region[i] >> 1;/' \
  "$copy_dir/btb_arbiter.sv"
diff -r "$rtl_dir" "$copy_dir" > "$out_dir/adaptations.diff"

# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
files=${files//rtl\//$copy_dir/}

iverilog -g2012 -o "$out_dir/reset.vvp" -s btb_reset_x_tb \
  tb/models/btb_macro_models.sv $files tb/btb_reset_x_tb.sv > "$out_dir/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v 'sorry: constant selects' "$out_dir/build.log" | head -20
  echo "reset_four_state: FAIL (Icarus build, see $out_dir/build.log)"
  exit 1
fi

timeout 600 vvp -n "$out_dir/reset.vvp" > "$out_dir/run.log" 2>&1
grep -E '^(FAIL|reset|RESET)' "$out_dir/run.log"

if grep -q '^RESET PASS' "$out_dir/run.log" && ! grep -qE '^(FAIL|RESET FAIL)' "$out_dir/run.log"; then
  echo "reset_four_state: PASS"
  exit 0
fi
echo "reset_four_state: FAIL"
exit 1
