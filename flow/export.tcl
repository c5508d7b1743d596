# A stage's database as DEF and Verilog, for the viewer and the checks

read_db $::env(EXPORT_STEM).odb
write_def $::env(EXPORT_STEM).def
write_verilog $::env(EXPORT_STEM).v
