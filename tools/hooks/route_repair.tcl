# repair on the extracted routes
# the layout tool's own closing step extracts the routed nets, repairs setup, hold and the limits
# in every mode and corner of the session, routes the changes and extracts again
repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
