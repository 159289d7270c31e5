# Block abstract

read_db $::env(RESULTS_DIR)/6_final.odb

# Block every layer that the block uses. The router still finds access to every edge pin through these
# obstructions.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/lpddr6_mc.lef
puts "views: abstract of [llength [[ord::get_db_block] getBTerms]] pins written"
