# Extraction of the routed layout

# The kit's rules hold one model, so each corner gets the same nominal extraction
read_db $::env(MARGIN_DIR)/7_margin.odb
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)
