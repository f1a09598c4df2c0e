# edca abstract and netlist for the level above
read_db $::env(INPUT_DB)
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_DIR)/edca.lef
write_verilog -remove_cells $::env(FILL_CELLS) $::env(OUTPUT_DIR)/edca.v
