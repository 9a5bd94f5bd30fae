# Top constraints with both test pins held at 1

# Read the top's own constraints, then hold test_mode and scan_en as the
# shift mode once did. Every clock gate then stops its clock in OpenSTA, and
# the modes check must fail.
source $::env(PROJECT_ROOT)/constraints/quillwort_bm.sdc
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
