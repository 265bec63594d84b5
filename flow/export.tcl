# Database for sign-off

# Read the routed DEF with every abstract that it uses: cells, pads, bond pads and memories
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(EXPORT_DEF)

# Write it in the form that the sign-off's own sessions read
write_db $::env(EXPORT_DB)
