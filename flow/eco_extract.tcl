# Extraction of an ECO pass's routed database
# It runs in a session of its own: a detailed route after extract_parasitics in the same
# session started from about 900,000 markers on M3.
read_db $::env(EXTRACT_ODB)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
