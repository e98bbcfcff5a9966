# bcr_engine, base revision
include = "signoff/bcr_engine.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/bcr_engine.v"
def = "build/orfs/results/asap7/bcr_engine/base/6_final.def"
gds = "build/orfs/results/asap7/bcr_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bcr_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bcr_engine_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[coverage.exclude]]
module = "bcr_sequencer"
text = ["default: state <= SEQ_IDLE;"]
reason = "the state register is only ever loaded with the five named states, so no input reaches the other three codes"

[[coverage.exclude]]
module = "bcr_vote"
text = ["default: begin"]
reason = "the state register is only ever loaded with the seven named states, so no input reaches the eighth code"

[[coverage.exclude]]
module = "bcr_line_setup"
text = ["default: quarter_sine = 11'd0;"]
reason = "the table index is an angle's low byte or 256 minus it, so it never exceeds 256"
