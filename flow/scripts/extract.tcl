# Extraction of a routed database in a session of its own. A stage that goes on changing its
# database after the route extracts here: extract_parasitics in the stage's own session drops the
# router's patches from the database that the stage then writes (at the release partition, flow
# of the post-route threshold-voltage pass, sign-off read 11,133 M2 minimum-area violations).
# Environment: ROB_EXTRACT_DB (database), ROB_EXTRACT_SPEF (output) and FLOW_HOME.

read_db $::env(ROB_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(ROB_EXTRACT_SPEF)
