source flow/settings.tcl

# Extracts the routed wires of EXTRACT_DB with the kit's rules into
# EXTRACT_SPEF. It runs in a session of its own, because extraction drops the
# router's patches from the database in memory, which must then not be
# written.
read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
