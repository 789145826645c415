# This session writes no database, because extract_parasitics drops the router's
# patches from the block it reads, and a database written after it fails DRC.
read_db $::env(ECO_SOURCE_DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
