include = "signoff/eudora_sch.limits.toml"
design = "design.json"

# The flow's build folder (make signoff uses build/flow)
[vars]
build = "build/flow"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/eudora_sch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eudora_sch_shift.sdc"]

# The locked limits budget only the scan ports in shift mode. The functional ports still have
# paths there (scan flops capture and launch through them), so they take the scan ports' budget.
[[timing.port]]
name = ["cmd_*", "miss_*", "disp_*", "credit_*", "cpl_*", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hready", "hwdata*", "hrdata*", "hreadyout", "hresp"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Scan chains are stitched by the flow after placement; the RTL ties scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# OUTLINE AT RTL FREEZE
# Core 345.6 x 86.4 um, die 349.92 x 90.72 um (flow/config/outline.tcl).
[[goal]]
figure = "core_width_um"
min = 345.59
max = 345.61

[[goal]]
figure = "core_height_um"
min = 86.39
max = 86.41

[[goal]]
figure = "die_area_um2"
min = 31744.0
max = 31745.5
