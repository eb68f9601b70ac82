include = "signoff/megaclite_fec.limits.toml"

[files]
synth = "build/synth/megaclite_fec.v"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
