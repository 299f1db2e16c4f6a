read_db $::env(FLOW_INPUT_DB)

# Every layer in use is blocked whole here, and the pins are cut out afterwards from the DEF.
write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT)/occupied.lef
