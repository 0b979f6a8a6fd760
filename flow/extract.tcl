# Parasitics of a routed database

read_db $::env(SBVH_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SBVH_RCX_RULES)
write_spef $::env(SBVH_EXTRACT_SPEF)
