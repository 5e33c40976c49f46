include = "signoff/fec_seq.limits.toml"
design = "designs/fec_seq.json"
patience = 3

[files]
synth = "build/fec_seq/results/asap7/fec_seq/base/1_synth.v"
odb = "build/fec_seq/results/asap7/fec_seq/base/6_final.odb"
gds = "build/fec_seq/results/asap7/fec_seq/base/6_final.gds"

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

# The scan shift simulation, seen to fail on a planted fault
[[fault]]
patch = "tests/scan/lost_scan_enable.patch"
command = "scripts/scan_shift.sh fec_seq"
says = "scan: 7 passed, 1 failed"
needs = ["build/fec_seq/results/asap7/fec_seq/base/6_final.v"]
