# Timing model of one mode at one corner

# Load this corner's views alone. With several corners in one session the forwarded DAC clock
# takes the slow corner's latency at the fast one too, which hides hold misses.
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_liberty views/bondpad_70x70.lib
read_db $::env(MARGIN_DIR)/7_margin.odb

# Read the mode's constraints without driving cells, with every clock propagated
read_sdc $::env(VIEWS_MODEL_SDC)
set_propagated_clock [all_clocks]

# Read the corner's extraction
read_spef $::env(VIEWS_SPEF)
report_parasitic_annotation

# Write the model, and the constraints as the timer holds them, for the check
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $::env(DESIGN) $::env(VIEWS_LIBERTY)
write_sdc -no_timestamp $::env(VIEWS_READ_SDC)
