include = "signoff/ekf_tracker.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/ekf_tracker.v"
def = "build/flow/final/ekf_tracker.def"
gds = "build/flow/final/ekf_tracker.gds"

[[mode]]
name = "func"
sdc = ["constraints/ekf_tracker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ekf_tracker_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ekf_tracker_capture.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram_models.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/sram_models.v"]
