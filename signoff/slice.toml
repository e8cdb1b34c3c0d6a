include = "signoff/slice.limits.toml"
design = "designs/slice.json"
patience = 3

[files]
synth = "build/slice/1_synth.v"
def = "build/slice/final.def"
gds = "build/slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# shift mode keeps the functional budgets, which leave the 10 ns period almost whole to the chains
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# slice port budgets, derived for the worst of the four placements (specification, section Port budgets)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "sp_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["sp_cfg_wdata[31]", "sp_cfg_wdata[30]", "sp_cfg_wdata[29]", "sp_cfg_wdata[28]", "sp_cfg_wdata[27]", "sp_cfg_wdata[26]", "sp_cfg_wdata[25]", "sp_cfg_wdata[24]", "sp_cfg_wdata[23]", "sp_cfg_wdata[22]", "sp_cfg_wdata[21]", "sp_cfg_wdata[20]", "sp_cfg_wdata[19]", "sp_cfg_wdata[18]", "sp_cfg_wdata[17]", "sp_cfg_wdata[16]", "sp_cfg_wdata[15]", "sp_cfg_wdata[14]", "sp_cfg_wdata[13]", "sp_cfg_wdata[12]", "sp_cfg_wdata[11]", "sp_cfg_wdata[10]", "sp_cfg_wdata[9]", "sp_cfg_wdata[8]", "sp_cfg_wdata[7]", "sp_cfg_wdata[6]", "sp_cfg_wdata[5]", "sp_cfg_wdata[4]", "sp_cfg_wdata[3]"]
reason = "the slice's writable bits are CTRL bit 0 and the STATUS bits 2:0; the register bus is 32 bits wide for every target"

# the outline's width and height stated at RTL freeze (specification, section RTL freeze and outline)
# the limits carry its area
[[goal]]
figure = "die_width_um"
max = 133.92

[[goal]]
figure = "die_height_um"
max = 160.38
