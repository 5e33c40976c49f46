include = "signoff/dunlin_fec.limits.toml"
design = "design.json"
patience = 4

# Revision folders
# The late change moves the coded pins to the east edge of the finished base,
# and both partitions come unchanged in their own revisions.
[vars]
base = "build/dunlin_fec/results/asap7/dunlin_fec/base"
late = "build/dunlin_fec/results/asap7/dunlin_fec/late"
slice = "build/fec_slice/results/asap7/fec_slice/late"
seq = "build/fec_seq/results/asap7/fec_seq/late"

[files]
synth = "$base/1_synth.v"
odb = "$late/6_final.odb"
gds = "$late/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "fec_slice"
lef = "$slice/abstract/fec_slice.lef"
gds = "$slice/6_final.gds"
lib = { slow = "$slice/abstract/fec_slice_SS.lib", typical = "$slice/abstract/fec_slice_TT.lib", fast = "$slice/abstract/fec_slice_FF.lib" }

[[macro]]
name = "fec_seq"
lef = "$seq/abstract/fec_seq.lef"
gds = "$seq/6_final.gds"
lib = { slow = "$seq/abstract/fec_seq_SS.lib", typical = "$seq/abstract/fec_seq_TT.lib", fast = "$seq/abstract/fec_seq_FF.lib" }

# Unchanged since the base: the top's clock tree, ports, registers, outline
# and pins, the coded pins aside
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "outline"]
except = ["coded_*"]
reason = "the late change moves the coded pins to the east edge; their nets are routed again, the port chains of the coded and client buses may be resized or buffered, and the driver of a net over the late slew bar may be resized, or the net buffered at its driver where a register or a partition drives it"

# Share of the top's own cells that the revision may disturb
[[goal]]
figure = "disturbed_share"
value = "(cells_added + cells_resized + cells_moved) / placed_cells"
max = 0.10

# Budgets of the buses that the late change revises (Dunlin-FEC interface, Top level)
[[timing.port]]
name = ["client_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["coded_*"]
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Budgets of the ports that the locked limits leave to the specification (Dunlin-FEC interface)
[[timing.port]]
name = ["rst_n", "status_*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# The clock port's driver, in both modes
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/dunlin_fec_late_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dunlin_fec_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after global placement; the RTL passes scan_in through the partitions, whose RTL ties scan_out low, and each chain runs on from the last slice through the top's own flops to scan_out"

# Own checks seen to fail on a planted fault
[[fault]]
patch = "tests/faults/xcheck_lost_reset.patch"
command = "scripts/xcheck_reset.sh"
says = "XCHECK FAIL"

# Code that no input reaches
[[coverage.exclude]]
module = "fec_subencoder"
text = ["default: data_term = '0;"]
reason = "mode code 3 never reaches a sub-encoder: the sequencer rejects it in every packet, and every register from its mode to the slice's row_mode_q resets to SC"
