include = "signoff/hampi_pna.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/hampi_pna.v"
def = "build/final/hampi_pna.def"
gds = "build/final/hampi_pna.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
