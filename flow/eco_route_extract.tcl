# ROUTED ECO, SECOND PASS: EXTRACTION (first session of make -f flow/flow.mk eco-route)
# extract_parasitics rewrites every wire of the database it works on and drops the router's patch rectangles
# (runs/eco-3.rst). The pass keeps most wires as they are and routes only a few nets again, so it must not see
# an extracted database: this session only writes the SPEF of 6_1_fill.odb, and flow/eco_route.tcl loads the
# database afresh and reads it. In a first try that extracted in the routing session, the detailed router met
# 977,620 markers at 30% of its first pass.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_route_before.spef
