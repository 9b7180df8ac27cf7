# Duranta-TLE top level
include = "signoff/duranta_tle.limits.toml"
design = "design.json"

[files]
synth = "build/synth/duranta_tle/synth.v"
def = "build/duranta_tle/final.def"
gds = "build/duranta_tle/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "tle_lane_group"

[[mode]]
name = "func"
sdc = ["constraints/duranta_tle.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/duranta_tle.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched after global placement; the RTL ties the scan outputs low"
