include = "signoff/petunia3.limits.toml"
design = "designs/petunia3.json"

# The kit's extra DRC rules run on one core for over an hour at this size; they are left out
# here as at a release, and the run prints that
[decks]
extra_rules = false
# The kit's recommended rule TM2.bR as its rule table states it, which the kit's own deck does
# not report between facing wide lines (signoff/rules/wide_space.drc)
own = ["signoff/rules/wide_space.drc"]

[files]
synth = "build/petunia3/synth/petunia.v"
odb = "build/petunia3/final/petunia.odb"
gds = "build/petunia3/final/petunia.gds"

# The release's timing margins against release 1.0 (README, Targets and results): the worst
# setup slack and the worst hold slack over every mode and corner
[[goal]]
figure = "setup_slack_ns"
min = 0.244
[[goal]]
figure = "hold_slack_ns"
min = 0.094

# pads' own Liberty beside the kit's cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# behavioural models of the SRAMs, with the testbench's fault injection
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"]
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"]
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

# The pad ring's bond pads, from the platform beside the kit's pads, with a view of our own
# that gives their one pin and no timing
[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = { slow = "views/bondpad_70x70.lib", typical = "views/bondpad_70x70.lib", fast = "views/bondpad_70x70.lib" }
model = ["tests/netlist/bondpad_70x70.v"]

# The board's 5 pF lies above the output pad's own Liberty limit (2.1 pF at the slow corner)
# but inside its delay tables, which reach 15 pF
[[timing.macro_pin]]
name = ["u_pad_dac_clk/pad", "u_pad_dac_data_*/pad", "u_pad_spi_miso/pad", "u_pad_scan_out_*/pad",
        "u_pad_mute/pad", "u_pad_irq/pad"]
reason = "each output pad drives the 5 pF board load, inside the pad's delay tables"

# Scan is stitched in layout, and the functional comparison holds it off
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# The own floorplan check must fail on a memory whose pins face away from its channel
[[fault]]
patch = "tests/faults/memory_rotated.patch"
build = "make place LEVEL=petunia3"
command = "make check-floorplan LEVEL=petunia3"
says = "FAIL memory orientation"

# The own scan shift simulation must fail when a 1 shifted through a soft-reset bit resets a domain
[[fault]]
patch = "tests/faults/scan_resets_core.patch"
build = "make place LEVEL=petunia3"
command = "make scan-shift-sim LEVEL=petunia3"
says = "during the shift"

# The memory BIST run on the netlist must fail when a wrapper's compare misses half a word
[[fault]]
patch = "tests/faults/bist_compare_half.patch"
build = "make place LEVEL=petunia3"
command = "make bist-netlist-sim LEVEL=petunia3"
says = "does not flag exactly one memory"

# The four-state run must fail when an output register has no reset
[[fault]]
patch = "tests/faults/miso_without_reset.patch"
command = "make xcheck LEVEL=petunia3"
says = "spi_miso x"

# The pad order check must fail on two pads swapped within their side
[[fault]]
patch = "tests/faults/pads_swapped.patch"
build = "make place LEVEL=petunia3"
command = "make pad-order LEVEL=petunia3"
says = "FAIL north pad order"

# Clock-domain crossings: Gray pointers, toggles and levels through two-stage synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_conv_adc.adc_wptr_gray_s", "u_core.u_conv_dac.write_gray", "u_core.u_conv_dac.irq_hold",
        "u_core.u_conv_dac.underrun_s", "u_core.u_conv_dac.unmuted_core", "u_core.u_spi_regs.snapshot_req",
        "u_core.u_spi_regs.snapshot_ack", "u_core.u_spi_regs.underrun_clear_tgl", "u_core.u_spi_regs.queue_write_gray",
        "u_core.u_spi_regs.queue_read_gray"]
reason = "ADC, DAC and write queue pointers in Gray code, single-bit levels and handshake toggles, each into a two-stage synchronizer"

# The chip reset and the two soft resets are released through each domain's synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_spi_regs.conv_reset", "u_core.u_spi_regs.core_reset", "u_core.u_conv_adc.conv_quiet"]
modes = ["func", "bist"]
reason = "rst_n and core_reset are asserted at once in every domain they reset, with all of its registers; conv_reset is asserted at once only in the sample domain's output stages, which feed pins and synchronizers, enters the core through a two-stage synchronizer that holds off slot starts, and resets the FIFOs through conv_quiet, which the core raises between slots; each is released through a two-stage synchronizer in each domain"

# Words held in one domain and taken in the other once a synchronized pointer or toggle says so
[[crossing]]
scheme = "qualified"
from = ["u_core.u_conv_adc.g_fifo[*].word"]
reason = "ADC FIFO words, read only once the synchronized Gray write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_conv_dac.g_fifo[*].word", "u_core.u_conv_dac.g_fifo[*].stored"]
reason = "DAC FIFO words and their stored marks, read only once the synchronized Gray write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.g_queue[*].word"]
reason = "write queue entries, each an address and data written with the Gray write pointer's step, read by the core only once the synchronized pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.read_addr"]
reason = "the read address, held in the SPI domain and used by the core on the synchronized snapshot request"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.snapshot"]
reason = "the status snapshot, held in the core and shifted out by the SPI domain after the synchronized acknowledge"

# The own IR drop and current density check must fail when four of the six VDD pads feed no spoke
[[fault]]
patch = "tests/faults/vdd_pads_without_spokes.patch"
build = "make place LEVEL=petunia3"
command = "make ir-em LEVEL=petunia3 POWER_STAGE=place"
says = "FAIL supply pad"

# The own idle-power check must fail when the lanes keep their clock in standby
[[fault]]
patch = "tests/faults/lanes_clocked_in_standby.patch"
build = "make place LEVEL=petunia3"
command = "make idle-power LEVEL=petunia3 POWER_STAGE=place"
says = "FAIL idle power"

# The own floorplan check must fail when the third lane's tap bank stands in the lower spine row
[[fault]]
patch = "tests/faults/tap_bank_lower_row.patch"
build = "make place LEVEL=petunia3"
command = "make check-floorplan LEVEL=petunia3"
says = "FAIL tap banks"
