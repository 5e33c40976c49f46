include = "signoff/fec_slice.limits.toml"
design = "designs/fec_slice.json"
patience = 3

# Revision folders
# The late change leaves the slice as it is, so its revision is the base's
# finished database, reported and streamed again in the variant "late".
[vars]
base = "build/fec_slice/results/asap7/fec_slice/base"
late = "build/fec_slice/results/asap7/fec_slice/late"

[files]
synth = "$base/1_synth.v"
odb = "$late/6_final.odb"
gds = "$late/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# Everything is frozen in a partition
[frozen]
start = "$base/6_final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "V0", "V1", "V2", "V3", "V4"]
reason = "the late change moves only the top's coded bus and tightens its client budget, so the slice keeps its clock tree, pins, outline, cells and wires"

# Share of the slice's cells that the revision may disturb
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
sdc = ["constraints/fec_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_slice_shift.sdc"]

# Bit 0 of each lane's check chunk is always zero, since every mode has at least
# one fixed zero (Dunlin-FEC specification, Codeword), so synthesis ties it low
[[allow]]
what = "constant_output"
names = ["check_chunk[0]", "check_chunk[32]", "check_chunk[64]", "check_chunk[96]"]
reason = "bits 0 to z - 1 of a check chunk are stored and sent as zero, and z is at least 1 in every mode (Dunlin-FEC specification, Codeword)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after global placement; the RTL ties scan_out low"

# The SRAM model's write-before-read check, seen to fail on a planted fault
[[fault]]
patch = "tests/faults/sram_wrong_address.patch"
fails = "bench"
