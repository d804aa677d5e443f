include = "signoff/reorder_part.limits.toml"
design = "designs/reorder_part.json"

[files]
synth = "build/reorder_part/synth.v"
odb = "build/reorder_part/final.odb"
gds = "build/reorder_part/final.gds"

# Run-time copy of the kit's view without its placeholder internal power
[[macro]]
name = "fakeregfile_128x64"
lib = "build/lib/fakeregfile_128x64.lib"
model = ["rtl/macros/fakeregfile_128x64.sv"]
