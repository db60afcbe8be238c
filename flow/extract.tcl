# Extraction rewrites the wires' encoding, which the detailed router then
# reads as broken connections, so it runs in a session of its own.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
