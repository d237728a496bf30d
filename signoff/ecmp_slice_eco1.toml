include = "signoff/ecmp_slice.limits.toml"
design = "designs/ecmp_slice_eco1.json"

# power on the workload's full-traffic window: the cycles in which all eight pipelines present
# a header, less the first twelve while the pipeline fills (found by scripts/power_window)
power.from_ns = 20523.5
power.to_ns = 22610.5

# each SRAM's clock runs only in the cycles that enable it, so its Liberty power falls below
# the specification's estimate (2.5 mW for a 256x64 and 1.5 mW for a 256x32, reading every
# cycle). the difference for the least active macro of each type on the window is added to
# every macro of that type, so that the drop is judged at no less than the estimate. on the
# ECO's workload the least active 256x64 (u_member_bank1) draws 1.038 mW, against 1.042 mW in
# the base, so its allowance is 0.01 mW above the base's
power.macro_mw.fakeram_256x64 = 1.47
power.macro_mw.fakeram7_256x32 = 0.03

# -D layout=FOLDER/final and -D base=FOLDER/final judge a trial ECO on another base
[vars]
layout = "build/eco1/ecmp_slice/final"
base = "build/ecmp_slice/final"

[files]
synth = "build/eco1/ecmp_slice/synth.v"
def = "$layout.def"
gds = "build/eco1/ecmp_slice/final.gds"

# a metal-only change of the base's routed slice: spare cells rewired on M1 to M4, every
# cell, the clock tree and the wires and vias from M4 up as the base has them
[frozen]
start = "$base.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6"]
except = ["_00438_", "_00531_", "_00534_", "_00545_", "_00546_", "_00630_", "_00631_", "_00634_",
  "_00636_", "_00640_", "_00641_", "_00642_", "_09521_", "net1747"]
reason = """the nets that ECO 1 connects to spares and that ran on M5 and M6 in the base, printed by its layout log: register outputs of the stage-2 label bits that the zero detects read, a select and a copy of the found decision. Each is routed again whole, up to M6, since on M2 to M4 alone it would be slower by its length. The ECO's other nets stay on M1 to M4"""

[[mode]]
name = "func"
sdc = ["constraints/ecmp_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ecmp_slice.shift.sdc"]

# port budgets, derived in the Slice port budgets
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.075, 4.525]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.075, 4.675]

# the outputs' budgets differ by partner, so "*" gives none, since later entries can only
# tighten it
[[timing.port]]
name = "*"
input_ns = [0.0, 0.385]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "res_*"
output_ns = [-0.13, 0.17]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.11, 0.32]

[[timing.port]]
name = "wr_ack"
output_ns = [-0.11, 0.4]

[[timing.port]]
name = "wr_applied"
output_ns = [-0.11, 0.4]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four chains are stitched after placement, and in the RTL each scan output follows its scan input"

# near misses of ECO 1's rule in the walker, each a change of the ECO's RTL patch
[[fault]]
patch = "eco/faults/eco1_bound_14.patch"
build = "make eco1-sources"
fails = "bench"

[[fault]]
patch = "eco/faults/eco1_bound_16.patch"
build = "make eco1-sources"
fails = "bench"

[[fault]]
patch = "eco/faults/eco1_position_left_out.patch"
build = "make eco1-sources"
fails = "bench"

[[fault]]
patch = "eco/faults/eco1_search_continued.patch"
build = "make eco1-sources"
fails = "bench"
