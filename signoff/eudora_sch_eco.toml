# frozen_except.toml lists the frozen cells that the ECO removed (eco/flow/place_route.tcl).
include = ["signoff/eudora_sch_eco.limits.toml", "signoff/eudora_sch.power.toml", "build/eco/flow/frozen_except.toml"]
# The patched copy's design.json, with its paths made relative to the repository root
# (make eco-design)
design = "build/eco/design.json"

# The ECO's build folder and the frozen build it starts from
[vars]
build = "build/eco/flow"
frozen = "build/flow"

# synth is the resynthesized patched RTL, which equiv compares with the ECO layout.
[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[frozen]
start = "$frozen/6_final.odb"
keep = ["outline", "pins", "pin_order", "placement"]
reason = "the late change is laid into the frozen routed block, so outline, pins and placement stay as frozen; the cells under except are the frozen gates of the cones that the change replaced, removed by the ECO and listed from its own cell report"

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

# CROSSINGS
# Names as in the final netlist. The specification's crossing list gives them by unit.

[[crossing]]
scheme = "synchroniser"
from = ["u_control.acknowledge_toggle_reg", "u_control.request_toggle_reg"]
reason = "request and acknowledge toggles of the AHB-Lite crossing, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through the reset synchronizers of clk and of the crossing, and reaches the hclk side only through its own synchronizers"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func"]
reason = "hresetn asserts asynchronously and is released through the reset synchronizers of hclk and of the crossing, and reaches the clk side only through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.transfer_write_reg", "u_control.transfer_write_data[*]_reg", "u_control.transfer_address[*]_reg"]
to = ["u_control.u_regs.write_reg", "u_control.u_regs.write_data[*]_reg", "u_control.u_regs.address[*]_reg"]
reason = "an access is held in hclk flops until its acknowledge returns, and the clk side captures it on the request toggle out of its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.response_data[*]_reg"]
to = ["u_control.hrdata[*]_reg"]
reason = "read data is held in clk flops until the next request, and the hclk side captures it on the acknowledge toggle out of its synchronizer"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["cmd_data[96]", "cmd_data[97]", "cmd_data[98]", "cmd_data[99]", "cmd_data[100]", "cmd_data[101]",
  "cmd_data[102]", "cmd_data[103]", "cmd_data[104]", "cmd_data[105]", "cmd_data[106]", "cmd_data[107]",
  "cmd_data[108]", "cmd_data[109]", "cmd_data[110]", "cmd_data[111]", "cmd_data[112]", "cmd_data[113]",
  "cmd_data[114]", "cmd_data[115]", "cmd_data[116]", "cmd_data[117]", "cmd_data[118]", "cmd_data[119]",
  "cmd_data[120]", "cmd_data[121]", "cmd_data[122]", "cmd_data[123]", "cmd_data[124]", "cmd_data[125]",
  "cmd_data[126]", "cmd_data[127]"]
reason = "descriptor bits 127:96 are not kept; dispatch replaces them with the prediction (interface, Formats)"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave answers NONSEQ and SEQ alike, so only htrans[1] (a transfer or not) is read"

# SCAN PORTS IN FUNCTIONAL MODE
# The locked limits budget the scan ports in shift mode only. In the functional mode scan_en
# is 0, so scan_in reaches no register's D and scan_out shows a register's state; the SDC
# gives them the intake budget so that no endpoint goes untimed.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
