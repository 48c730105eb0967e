source flow/common/session.tcl

read_db $::env(IN_DB)
write_abstract_lef -bloat_occupied_layers $::env(OUT)
