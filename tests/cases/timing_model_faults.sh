#!/bin/sh
# ==========================================================================
# timing_model_faults.sh  Timing model check against damaged models
# ==========================================================================

# Usage: tests/cases/timing_model_faults.sh VIEWS CHECKS WORK, from the
# repository root, after the flat tables of the functional mode are written.
set -u

views=$1
checks=$2
work=$3
mkdir -p "$work"

model() {
  TIMING_MODEL_PART=model TIMING_MODEL_CORNER=$2 TIMING_MODEL_TABLE=$checks/flat_func_$2.tsv \
    TIMING_MODEL_LIB=$1 TIMING_MODEL_NETLIST=$views/vdu.v \
    TIMING_MODEL_SDC=constraints/vdu_func_integration.sdc \
    sta -no_init -no_splash -exit scripts/check_timing_model.tcl > "$3" 2>&1
}

# Values of one table of one pin moved by a step
shift_table() {
  awk -v pin="$1" -v arc="$2" -v table="$3" -v step="$4" '
    $0 ~ "pin\\(\"" pin "\"\\)" { inside = 1 }
    inside && /timing_type/ { match_arc = ($0 ~ arc) }
    inside && match_arc && $0 ~ table "\\(" { found = 1 }
    found && /values\(/ {
      split($0, parts, "\"")
      count = split(parts[2], values, ",")
      line = ""
      for (i = 1; i <= count; i++) line = line (i > 1 ? "," : "") sprintf("%.5f", values[i] + step)
      sub(/values\(".*"\)/, "values(\"" line "\")")
      found = 0; inside = 0; match_arc = 0
    }
    { print }' "$5"
}

failures=0
expect() {
  name=$1
  reason=$2
  if [ "$(cat "$work/status_$name")" = 0 ]; then
    echo "check_timing_model passed the $name fault"
    failures=$((failures + 1))
  elif ! grep -q "^FAIL  .*$reason" "$work/$name.log"; then
    echo "check_timing_model failed the $name fault without '$reason':"
    tail -2 "$work/$name.log"
    failures=$((failures + 1))
  else
    echo "check_timing_model caught the $name fault: $(grep -c "^FAIL  " "$work/$name.log") findings, $(grep -m1 "^FAIL  .*$reason" "$work/$name.log")"
  fi
}

run() {
  model "$2" "$3" "$work/$1.log"
  echo $? > "$work/status_$1"
}

# Setup of rob_flush_valid 17 ps short, the OCV that write_timing_model
# leaves out
shift_table rob_flush_valid setup_rising rise_constraint -17 "$views/vdu_func_SS.lib" > "$work/ocv.lib"
run ocv "$work/ocv.lib" SS
expect ocv "rob_flush_valid setup rise at SDC load: model 17.0 ps from flat"

# The fast view with the slow corner's clock-to-output
run corner "$views/vdu_func_SS.lib" FF
expect corner "csr_drained clock-to-output rise"

# disp_valid[0] without its hold arc
awk '/pin\("disp_valid\[0\]"\)/ { inside = 1 }
     inside && /^    \}/ { inside = 0 }
     inside && /^      timing\(\) \{/ { group = $0; depth = 1; next }
     depth > 0 {
       group = group "\n" $0
       if ($0 ~ /\{/) depth++
       if ($0 ~ /\}/) depth--
       if (depth == 0 && group !~ /hold_rising/) print group
       next
     }
     { print }' "$views/vdu_func_FF.lib" > "$work/arc.lib"
run arc "$work/arc.lib" FF
expect arc "disp_valid\[0\] hold"

# Clock-to-output of csr_drained 25 ps late, the driving cell on clk
shift_table csr_drained rising_edge cell_rise 25 "$views/vdu_func_SS.lib" > "$work/driver.lib"
run driver "$work/driver.lib" SS
expect driver "csr_drained clock-to-output rise at SDC load: model -25.0 ps from flat"

# Clock pin load doubled
awk '/pin\("clk"\)/ { inside = 1 }
     inside && /capacitance :/ { split($0, parts, ":"); sub(/:.*/, ": " 2 * parts[2] ";"); inside = 0 }
     { print }' "$views/vdu_func_SS.lib" > "$work/clock.lib"
run clock "$work/clock.lib" SS
expect clock "clk capacitance"

# uop_valid[0]'s rising table written at its SDC load only, as when each
# table was shifted onto one flat figure
awk '$0 ~ /pin\("uop_valid\[0\]"\)/ { inside = 1 }
     inside && /cell_rise\(/ { found = 1 }
     found && /values\(/ {
       split($0, parts, "\"")
       count = split(parts[2], values, ",")
       line = ""
       for (i = 1; i <= count; i++) line = line (i > 1 ? "," : "") values[3]
       sub(/values\(".*"\)/, "values(\"" line "\")")
       found = 0; inside = 0
     }
     { print }' "$views/vdu_func_SS.lib" > "$work/range.lib"
run range "$work/range.lib" SS
expect range "uop_valid\[0\] clock-to-output rise at 20 fF"
if grep -q "^FAIL  uop_valid\[0\] .* at SDC load" "$work/range.log"; then
  echo "the range fault also moved uop_valid[0] at its SDC load"
  failures=$((failures + 1))
fi

for name in ocv arc driver clock range; do
  if cmp -s "$views/vdu_func_SS.lib" "$work/$name.lib" || cmp -s "$views/vdu_func_FF.lib" "$work/$name.lib"; then
    echo "no damage made for $name"
    failures=$((failures + 1))
  fi
done
[ $failures -eq 0 ]
