include = "signoff/top.limits.toml"
design = "designs/top.json"
patience = 4

[files]
synth = "build/top/1_synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "mel_slice"
lef = "build/slice/views/mel_slice.lef"
gds = "build/slice/final.gds"
lib = { slow = "build/slice/views/mel_slice_ss.lib", typical = "build/slice/views/mel_slice_tt.lib", fast = "build/slice/views/mel_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"
