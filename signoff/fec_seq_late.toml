include = "signoff/fec_seq.limits.toml"
design = "designs/fec_seq.json"
patience = 3

# Revision folders
# The late change leaves the sequencer as it is, so its revision is the base's
# finished database, reported and streamed again in the variant "late".
[vars]
base = "build/fec_seq/results/asap7/fec_seq/base"
late = "build/fec_seq/results/asap7/fec_seq/late"

[files]
synth = "$base/1_synth.v"
odb = "$late/6_final.odb"
gds = "$late/6_final.gds"

# Everything is frozen in a partition
[frozen]
start = "$base/6_final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "V0", "V1", "V2", "V3", "V4", "V5"]
reason = "the late change moves only the top's coded bus and tightens its client budget, so the sequencer keeps its clock tree, pins, outline, cells and wires"

# Share of the sequencer's cells that the revision may disturb
[[goal]]
figure = "disturbed_share"
value = "(cells_added + cells_resized + cells_moved) / placed_cells"
max = 0.01

# Partition port budgets (Dunlin-FEC interface, Partition budgets)
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_ns = [0.020, 0.700]
output_ns = [-0.020, 0.700]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/fec_seq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_seq_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after global placement; the RTL ties scan_out low"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# The scan shift simulation on the revision's netlist, seen to fail on a planted fault
[[fault]]
patch = "tests/scan/lost_scan_enable.patch"
command = "scripts/scan_shift.sh fec_seq $late/6_final.v"
says = "scan: 7 passed, 1 failed"
needs = ["$late/6_final.v"]
