include = "signoff/petunia3.limits.toml"
design = "designs/petunia3.json"

# The kit's DRC deck with its extra rules, once on the released GDS of the level. The extra
# rules run on one core for over an hour, so the level's own configuration leaves them out.
[decks]
extra_rules = true
# The kit's recommended rule TM2.bR as its rule table states it, which the kit's own deck does
# not report between facing wide lines (signoff/rules/wide_space.drc)
own = ["signoff/rules/wide_space.drc"]

[files]
synth = "build/petunia3/synth/petunia.v"
odb = "build/petunia3/final/petunia.odb"
gds = "build/petunia3/final/petunia.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The pad ring's bond pads, from the platform beside the kit's pads
[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = { slow = "views/bondpad_70x70.lib", typical = "views/bondpad_70x70.lib", fast = "views/bondpad_70x70.lib" }
model = ["tests/netlist/bondpad_70x70.v"]
