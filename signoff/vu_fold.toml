include = "signoff/vu_fold.limits.toml"
design = "designs/vu_fold.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]
