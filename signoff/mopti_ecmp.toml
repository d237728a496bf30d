include = ["signoff/mopti_ecmp.limits.toml", "signoff/mopti_ecmp.power.toml"]
design = "design.json"

# power on the workload's full-traffic window: the cycles in which all eight pipelines present
# a header, less the first twelve while the pipeline fills (found by scripts/power_window)
power.from_ns = 20523.5
power.to_ns = 22610.5

# the slice's views; -D slice_views=FOLDER points an early run at other ones, and -D slice_run=FOLDER
# at another run of the slice for its power. the layout's hold ECO reads the parasitics of the
# routed layout ahead of it, from -D layout=build/mopti_ecmp/routed
[vars]
slice_views = "build/ecmp_slice"
slice_run = "build/signoff/ecmp_slice"
layout = "build/mopti_ecmp/final"

[files]
synth = "build/mopti_ecmp/synth.v"
def = "$layout.def"
gds = "build/mopti_ecmp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mopti_ecmp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mopti_ecmp.shift.sdc"]

# budgets of the ports that the specification's limits leave open: the two
# ready outputs, the scan ports in mode func (tester cycle of 10 ns, set by
# multicycle paths) and the functional ports in mode shift
[[timing.port]]
name = "core_ready"
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_ready"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "hdr*"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "slot*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "res*"
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# hardened slice, placed eight times
[[macro]]
name = "ecmp_slice"
lef = "$slice_views/ecmp_slice.lef"
gds = "$slice_views/final.gds"
lib = { slow = "$slice_views/ecmp_slice_ss.lib", typical = "$slice_views/ecmp_slice_tt.lib", fast = "$slice_views/ecmp_slice_ff.lib" }
report = "$slice_run/report.json"

# the slices' SRAMs
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each is asynchronous at the pins and reaches only the clear pins of two-flop reset synchronizers. ring_rst_n reaches the ring node's own, and rst_n the core's on clk and the ring node's core reset synchronizer on ring_clk, which lets the node see a core reset of any width"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "while shifting, the raw resets still reach only their synchronizers, which are on no chain, and scan_en bypasses no reset"

# single-bit levels
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.write_request*", "u_ring_node.write_abort*"]
reason = "START and ABORT reach the update engine as levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_update_engine.ack*", "u_update_engine.busy*", "u_update_engine.pending*", "u_core_reset.core_ready*"]
reason = "the engine's ack, busy and pending bits and core_ready reach the ring node as levels, each through a two-flop synchronizer"

# held data
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.command_table*", "u_ring_node.command_address*", "u_ring_node.command_data*"]
reason = "the command is loaded only by an accepted START and held while busy is set, and the engine loads it under the synchronized write_request, which rose with or after the command"

[[crossing]]
scheme = "qualified"
from = ["u_update_engine.applied*"]
reason = "the engine changes the applied mask only on capturing a write and while busy, never in reset, and the node loads it when its own busy falls, which needs the synchronized ack and busy low with no core reset seen since the node's request fell, so the engine has been idle for two ring_clk edges and captures nothing until the next START"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains of the stations, the update engine and the ring node are stitched after placement, and in the RTL each scan output follows its scan input"

# the slices' SRAMs enter through the slice's own power run, with its allowance for
# gated macros; the bump feed points are in the included power file
