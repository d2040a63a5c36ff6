#!/usr/bin/env bash
# ============================================================================
# ci_checks_faults.sh : constraint checks on SDC copies with faults
# ============================================================================
# Usage: PNR_EXE=ROUTER scripts/ci_checks_faults.sh DB FOLDER
set -uo pipefail
cd "$(dirname "$0")/.."

db=$1
folder=$2
rm -rf "$folder"
mkdir -p "$folder"
status=0

# Endpoint reports in other forms: the count alone, nothing, an extra line
cat > "$folder/report_count_only.tcl" << 'END'
rename check_setup original_check_setup
proc check_setup {args} { original_check_setup {*}[lsearch -all -inline -not -exact $args -verbose] }
source flow/ci_checks.tcl
END
cat > "$folder/report_silent.tcl" << 'END'
proc check_setup {args} {}
source flow/ci_checks.tcl
END
cat > "$folder/report_extra_line.tcl" << 'END'
rename check_setup original_check_setup
proc check_setup {args} { original_check_setup {*}$args; utl::report "Endpoints end here." }
source flow/ci_checks.tcl
END

# Name, mode, edit of the mode's SDC, the script if not the check itself,
# and the failure it must give
cases=(
  "good_func|func|||"
  "good_shift|shift|||"
  "no_output_delay_func|func|/set_output_delay .*\[get_ports irq\]/d||FAIL unconstrained endpoints: 1 (irq)"
  "no_output_delay_shift|shift|s/ irq scan_out\[16\]}/ scan_out[16]}/||FAIL unconstrained endpoints: 1 (irq)"
  "get_ports_func|func|0,/{rst_n presetn}/s//{rst_n presetnn}/||FAIL patterns that match nothing: 1 (get_ports presetnn)"
  "get_ports_shift|shift|s/pready pslverr irq/pready pslverrr irq/||FAIL patterns that match nothing: 1 (get_ports pslverrr)"
  "get_clocks_func|func|0,/\[get_clocks pclk\]/s//[get_clocks {pclk pclkk}]/||FAIL patterns that match nothing: 1 (get_clocks pclkk)"
  "get_clocks_shift|shift|0,/\[get_clocks pclk\]/s//[get_clocks {pclk pclkk}]/||FAIL patterns that match nothing: 1 (get_clocks pclkk)"
  "all_clocks_func|func|/^create_clock -name clk /i set_clock_uncertainty -setup 0.26 [all_clocks]||FAIL patterns that match nothing: 1 (all_clocks)"
  "bare_name_func|func|s/-hold -from \[get_ports {rst_n presetn}\]/-hold -from {rst_n presetnn}/||FAIL warnings while reading the constraints"
  "report_count_only|func||report_count_only.tcl|FAIL endpoint report unreadable without constraints"
  "report_silent|func||report_silent.tcl|FAIL endpoint report unreadable without constraints"
  "report_extra_line|func||report_extra_line.tcl|FAIL unread lines in the endpoint report: 1 (Endpoints end here.)"
)

printf "%-24s %-6s %-9s %s\n" "Case" "Exit" "Verdict" "Failures"

for entry in "${cases[@]}"; do
  IFS='|' read -r name mode edit script expected <<< "$entry"
  sdc=$folder/$name.sdc
  log=$folder/$name.log

  # Faulty copy
  if [[ -n $edit ]]; then
    sed "$edit" "constraints/$mode.sdc" > "$sdc"
    if cmp -s "constraints/$mode.sdc" "$sdc"; then
      echo "$name: the edit left constraints/$mode.sdc unchanged"
      status=1
      continue
    fi
  else
    cp "constraints/$mode.sdc" "$sdc"
  fi

  script=${script:+$folder/$script}
  DB=$db SDC=$sdc "$PNR_EXE" -exit -no_init "${script:-flow/ci_checks.tcl}" > "$log" 2>&1
  exit_code=$?

  # A good copy must pass, a faulty one must fail for its own fault
  if [[ -z $expected ]]; then
    grep -q "^ci_checks: 0 failed" "$log" && [[ $exit_code -eq 0 ]] && verdict=right || verdict=WRONG
  else
    grep -qF "$expected" "$log" && [[ $exit_code -ne 0 ]] && verdict=right || verdict=WRONG
  fi
  [[ $verdict == right ]] || status=1
  failures=$(grep "^ci_checks: FAIL" "$log" | sed 's/^ci_checks: FAIL //' | paste -sd ';' -)
  printf "%-24s %-6s %-9s %s\n" "$name" "$exit_code" "$verdict" "${failures:-none}"
done

exit $status
