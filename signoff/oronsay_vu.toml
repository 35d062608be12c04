include = "signoff/oronsay_vu.limits.toml"
design = "designs/oronsay_vu.json"

[files]
synth = "build/oronsay_vu/results/asap7/oronsay_vu/base/1_2_yosys.v"

[[mode]]
name = "func"
sdc = ["constraints/oronsay_vu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oronsay_vu_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after floorplan and the chains are stitched after placement"

[[macro]]
name = "vu_fold"
lef = "build/oronsay_vu/abstract/vu_fold.lef"
lib = { slow = "build/oronsay_vu/abstract/vu_fold_slow.lib", typical = "build/oronsay_vu/abstract/vu_fold_typical.lib", fast = "build/oronsay_vu/abstract/vu_fold_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]
