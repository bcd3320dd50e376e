read_db $::env(TOP_STAGE_DB)
write_def $::env(TOP_STAGE_DEF)
