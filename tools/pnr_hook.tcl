# Layout tool settings

# Pin the effort, so that reruns repeat
set_effort normal

# Repair on extracted parasitics after detailed routing
# repair_routed_timing times the routed layout, repairs setup and hold, and
# routes and extracts again, undoing rounds that lose. Hold keeps 5 ps,
# because sign-off's extraction read up to 2 ps less at FF than this one.
proc hook_after_detailed_route {} {
  set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  repair_routed_timing -setup_margin 0 -hold_margin 5 \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -droute_end_iter 64]
}
