# Bad inputs on which the project's own checks were seen to fail, kept in tests/cases

[[fault]]
name = "x_after_reset_unreset_valid"
patch = "tests/cases/x_after_reset/skid_valid_unreset.patch"
command = "make --no-print-directory x-after-reset"
says = "BENCH FAIL"

[[fault]]
name = "wake_latency_slow_stations"
patch = "tests/cases/latency/slow_stations.patch"
command = "make --no-print-directory wake-latency"
says = "wake_latency_cycles 10 is above the limit of 8"

[[fault]]
name = "interaction_latency_slow_stations"
patch = "tests/cases/latency/slow_stations.patch"
command = "make --no-print-directory interaction-latency"
says = "interaction_latency_cycles 7 is above the limit of 6"

[[fault]]
name = "slvt_share_slvt_slice"
build = "sh tests/cases/slvt_share/plant.sh"
command = "make --no-print-directory slvt-share"
says = "FAIL slvt_share slice"
needs = ["build/layout/twe_slice/6_final.def", "build/layout/twe_top/6_final.def"]

[[fault]]
name = "ir_split_over_share"
build = "cp tests/cases/ir_split/top_over_limit.json tests/cases/ir_split/top_report.json"
command = "make --no-print-directory ir-split IR_SLICE_REPORT=tests/cases/ir_split/slice_report.json IR_TOP_REPORT=tests/cases/ir_split/top_report.json"
says = "its ir check did not pass"

# The functional pairs still fail on the clock gates, so the fault runs the scan pairs
[[fault]]
name = "port_skew_slow_slice_clock"
build = "cat tests/cases/port_skew/late_slice_clock.sdc >> constraints/twe_top_shift.sdc"
command = "make --no-print-directory port-skew PORT_SKEW_MODES=shift"
says = "pairs over 25 ps"
needs = ["build/layout/twe_slice/6_final.v", "build/layout/twe_top/6_final.v", "build/layout/twe_top/6_final.spef",
  "build/layout/twe_slice/views/6_final_SS.spef", "build/layout/twe_slice/views/6_final_FF.spef"]

[[fault]]
name = "flat_timing_closed_gates"
build = "cat tests/cases/flat_timing/closed_gates.sdc >> constraints/twe_top_func.sdc"
command = "make --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=SS"
says = "clock gates pass no clock"
needs = ["build/layout/twe_slice/6_final.v", "build/layout/twe_top/6_final.v", "build/layout/twe_top/6_final.spef",
  "build/layout/twe_slice/views/6_final_SS.spef"]

# The views and the top's DEF are taken as built, so that the budget change does not
# make the layout stages run again in the copy
[[fault]]
name = "budget_check_tight_fill"
build = "sh tests/cases/budget_check/plant.sh"
command = "make --no-print-directory -o build/layout/twe_slice/twe_slice.lef -o build/layout/twe_slice/twe_slice_SS.lib -o build/layout/twe_slice/twe_slice_FF.lib -o build/layout/twe_top/6_final.def budget-check-top"
says = "MISS"
needs = ["build/layout/twe_top/6_final.v", "build/layout/twe_top/6_final.spef", "build/layout/twe_top/6_final.def",
  "build/layout/twe_slice/twe_slice.lef", "build/layout/twe_slice/twe_slice_SS.lib", "build/layout/twe_slice/twe_slice_FF.lib"]
