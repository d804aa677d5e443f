include = "signoff/scamper_top.limits.toml"
design = "designs/scamper_top.json"

[files]
synth = "build/scamper_top/synth.v"
odb = "build/scamper_top/final.odb"
gds = "build/scamper_top/final.gds"

# Run-time copy of the kit's view without its placeholder internal power
[[macro]]
name = "fakeregfile_128x64"
lib = "build/lib/fakeregfile_128x64.lib"
model = ["rtl/macros/fakeregfile_128x64.sv"]
