read_db $::env(FLOW_DEF_IN)
write_def $::env(FLOW_DEF_OUT)
