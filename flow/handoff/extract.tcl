read_db $::env(IN_DB)
set_thread_count $::env(THREADS)

# Cut resistances come from the platform's RC script, as in the flow's final
# stage, since the technology LEF gives the extractor none.
source $::env(RC_SCRIPT)

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT_SPEF)
