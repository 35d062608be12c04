include = "signoff/vu_fold.limits.toml"
design = "designs/vu_fold.json"

[files]
synth = "build/vu_fold/synth/1_2_yosys.v"
odb = "build/vu_fold/place/3_place.odb"

[[mode]]
name = "func"
sdc = ["constraints/vu_fold_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vu_fold_shift.sdc"]

# port budgets of the partition, derived in the specification's partition
# timing section; 40 % of the period on each side in func
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.3333]
output_ns = [0.0, 0.3333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after floorplan and the chains are stitched after placement"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]
