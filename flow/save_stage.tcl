read_db $::env(STAGE_DATABASE)
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog $::env(STAGE_OUTPUT).v
