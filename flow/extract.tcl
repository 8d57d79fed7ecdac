# Parasitics of a routed database (EXTRACT_DB into EXTRACT_SPEF)
#
# This runs in a session of its own, because extract_parasitics drops the router's patches from
# the wires it reads. An ECO that extracted and then routed in one session found 570,000 to
# 1,240,000 violations against the kept wires in its router's first round.

source flow/settings.tcl
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
