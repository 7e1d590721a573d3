# PARASITICS FOR THE TIMING ECO (make -f flow/flow.mk eco, first session)
# extract_parasitics rewrites every wire of the database in order and drops the router's patch rectangles (pass
# 4: 106,844 in its DEF before, none after; runs/eco-3.rst). The extraction therefore runs in a session of its
# own that writes only the SPEF, and flow/eco.tcl loads the routed database untouched.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_before.spef
