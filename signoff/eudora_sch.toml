include = "signoff/eudora_sch.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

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
