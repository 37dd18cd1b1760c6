include = "signoff/driftwood_demod_144.limits.toml"
name = "driftwood_demod_144_scale_all_layer"
design = "build/scale_all_layer/src/design_144.json"
patience = 3

[files]
synth = "build/scale_all_layer/synth/driftwood_demod.v"
def = "build/scale_all_layer/layout/final/driftwood_demod.def"
gds = "build/scale_all_layer/layout/final/driftwood_demod.gds"

# The revision is an all-layer change made on the routed finger-lock revision: new cells stand in
# place of fill, and no start cell moves. The macros, ports, pins, outline, power grid layers and
# clock tree stay.
[frozen]
start = "build/layout/final/driftwood_demod.def"
keep = ["placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = [
  "spare_f34_sdfrbpq_1_0",
  "spare_f33_sdfrbpq_1_0",
  "spare_f94_sdfrbpq_1_0",
  "spare_f84_sdfrbpq_1_0",
  "spare_f83_sdfrbpq_1_0",
  "spare_f86_sdfrbpq_1_0",
  "u_decoder.extrinsic_scale[0]$_DFFE_PP0P_",
  "u_decoder.extrinsic_scale[1]$_DFFE_PP0P_",
  "u_sequencer.scale_setting[0]$_DFFE_PP0P_",
  "u_sequencer.scale_setting[1]$_DFFE_PP0P_",
]
reason = "The extrinsic scale revision is an all-layer change of the main block's routed base, made by script on the routed finger-lock revision. The specification freezes the macros, ports, pins, pin order, outline, power grid and clock tree, and these stay. The new cells are legalized where fill stood, with every start cell locked, so no start cell moves and only fill is removed. The finger-lock revision's six new flops are spare flops, and the scale revision's four new flops are new cells. All ten clock pins join existing clock leaves that had a free slot, without a new clock cell, so the tree's cells and places stay and only these sinks are added. Measured shape by shape against the base, the layers below TopVia1 change and the power grid's layers stay unchanged."

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/driftwood_demod_144.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/driftwood_demod.shift.sdc"]

# Scan, added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Layout swaps every flop for its scan twin and stitches eight chains between scan_in and scan_out, and scan_en is 0 in operation."

# Register port into the core
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_toggle"]
to = ["u_sequencer.u_request_sync.first_stage"]
stages = 3
gated_by = ["u_sequencer.u_port_level_sync.q", "u_sequencer.core_ready"]
reason = "The request toggle passes three core stages, and the third is cleared while the port level is low or the core is not ready."

[[crossing]]
scheme = "synchroniser"
from = ["u_port_reset_sync.second_stage"]
to = ["u_sequencer.u_port_level_sync.first_stage"]
stages = 2
reason = "The port level passes two core stages, one fewer than the request toggle, so that it never arrives behind the toggle."

[[crossing]]
scheme = "qualified"
from = ["u_register_port.access_write", "u_register_port.access_address", "u_register_port.access_write_data"]
reason = "The held access has no reset and does not change while a request is outstanding, and the core reads it only when the synchronized request toggle differs from its acknowledge toggle."

# Core into the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.acknowledge_toggle"]
to = ["u_register_port.u_acknowledge_sync.first_stage"]
stages = 3
gated_by = ["u_register_port.u_ready_sync.q"]
reason = "The acknowledge toggle passes three port stages, and the third is cleared while the synchronized ready flag is low."

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.core_ready"]
to = ["u_register_port.u_ready_sync.first_stage"]
stages = 2
reason = "The core-ready flag passes two port stages, so that the port sees a core reset before the acknowledge toggle."

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.access_read_data"]
reason = "The read data has no reset and is held from before the acknowledge toggle until the next access, and the port takes it only on an acknowledge that its synchronized toggle shows."

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "Each reset pin asserts at once and is released through a reset synchronizer in every domain that it resets: rst_n on clk and on reg_clk, reg_rst_n on reg_clk."

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in scan shift, so that the reset pins drive the flops directly. The tester holds both resets high while it shifts."

# Power from the workload run of the bench
[power]
workload = "test=workload"

# The kit's extra DRC rules run on the revision's GDS, because its base layers change
[decks]
extra_rules = true

# Disturbance against the base: at most 300 cells added, at most 2% of the base's 44,041 placed
# cells without fill moved, and no cell removed (the figure leaves fill out)
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 881
