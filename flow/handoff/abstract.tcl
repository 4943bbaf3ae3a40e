read_db $::env(IN_DB)
write_abstract_lef $::env(OUT_LEF)
