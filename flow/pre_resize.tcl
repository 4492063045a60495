# ----------------------------------------------------------------------
# pre_resize.tcl : scan enable freed for design repair
# ----------------------------------------------------------------------

# Under case analysis repair_design takes scan_en for a constant and
# leaves its 13,000 loads on one net, which then stalls global routing.
# Freed here, the net gets a buffer tree like any other.
unset_case_analysis [get_ports scan_en]
