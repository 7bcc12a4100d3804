include = ["signoff/dpa_top.limits.toml", "signoff/dpa_top.bumps.toml"]
design = "designs/dpa_top.json"
# The top carries four partitions, each with its own GDS and parasitics, so every tool gets three times
# the standard time-out.
patience = 3

[files]
synth = "build/flow/top/results/asap7/dpa_top/base/1_2_yosys.v"
odb = "build/flow/top/results/asap7/dpa_top/base/6_final.odb"
gds = "build/flow/top/results/asap7/dpa_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpa_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpa_top.shift.sdc"]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "dpa_partition"
lef = "build/views/dpa_partition.lef"
gds = "build/views/dpa_partition.gds"
lib = { slow = "build/views/dpa_partition_slow.lib", fast = "build/views/dpa_partition_fast.lib", typical = "build/views/dpa_partition_typical.lib" }
report = "build/signoff/dpa_partition/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

[[allow]]
what = "unread_input"
names = ["in_keep[0]"]
reason = "in_keep is a prefix of 1 to 64 bytes (Ampthill-DPA interface, data beats), so bit 0 is set on every data beat; the ingress finds the last valid byte by a binary search over bits 1 to 63 and never reads bit 0"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func"]
reason = "the scan inputs carry data only while scan_en is high, in the shift mode; in the functional mode scan_en at 0 holds every scan flop of both levels on its functional input (make partition-scan-inputs, make top-scan-inputs), so the functional mode leaves the scan inputs' setup out and the partitions' scan pins never capture them"

