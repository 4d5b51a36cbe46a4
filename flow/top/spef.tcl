# parasitics of one level's routed database, for flat timing across both levels: DB and SPEF from
# the environment
set_thread_count $::env(THREADS)
read_db $::env(DB)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
