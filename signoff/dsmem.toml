# ----------------------------------------------------------------------
# dsmem.toml
# Sign-off configuration of the dsmem block
# ----------------------------------------------------------------------

include = "signoff/dsmem.limits.toml"
design  = "design.json"

[files]
synth = "build/dsmem/synth/dsmem.v"
def   = "build/dsmem/final/dsmem.def"
gds   = "build/dsmem/final/dsmem.gds"

[[macro]]
name  = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["model/macros/fakeregfile_32x46.sv"]
