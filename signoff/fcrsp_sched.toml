include = "signoff/fcrsp_sched.limits.toml"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/fcrsp_sched/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/fcrsp_sched/$variant/6_final.odb"
gds = "build/flow/results/asap7/fcrsp_sched/$variant/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/fcrsp_sched_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcrsp_sched_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop becomes a scan flop and the 16 chains are stitched after global placement; the RTL ties scan_out low, and the layout gates each chain out with scan_en, so it is low in functional mode too"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each into the first stage of its reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "with test_mode high the reset pins drive the logic directly and are timed as ordinary inputs"

[power]
mode = "func"
# One feed point for each bump, on the M9 straps of each rail at a 43.2 um pitch.
sources.VDD = [["M9", 30.96, 30.96], ["M9", 74.16, 30.96], ["M9", 117.36, 30.96], ["M9", 160.56, 30.96], ["M9", 203.76, 30.96], ["M9", 246.96, 30.96], ["M9", 290.16, 30.96], ["M9", 333.36, 30.96], ["M9", 376.56, 30.96], ["M9", 419.76, 30.96], ["M9", 30.96, 74.16], ["M9", 74.16, 74.16], ["M9", 117.36, 74.16], ["M9", 160.56, 74.16], ["M9", 203.76, 74.16], ["M9", 246.96, 74.16], ["M9", 290.16, 74.16], ["M9", 333.36, 74.16], ["M9", 376.56, 74.16], ["M9", 419.76, 74.16]]
sources.VSS = [["M9", 49.36, 27.76], ["M9", 92.56, 27.76], ["M9", 135.76, 27.76], ["M9", 178.96, 27.76], ["M9", 222.16, 27.76], ["M9", 265.36, 27.76], ["M9", 308.56, 27.76], ["M9", 351.76, 27.76], ["M9", 394.96, 27.76], ["M9", 438.16, 27.76], ["M9", 49.36, 70.96], ["M9", 92.56, 70.96], ["M9", 135.76, 70.96], ["M9", 178.96, 70.96], ["M9", 222.16, 70.96], ["M9", 265.36, 70.96], ["M9", 308.56, 70.96], ["M9", 351.76, 70.96], ["M9", 394.96, 70.96], ["M9", 438.16, 70.96]]
