include = ["signoff/pingo_gse.limits.toml", "signoff/pingo_gse.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/pingo_gse/synth.v"
odb = "build/pingo_gse/final.odb"
gds = "build/pingo_gse/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "pingo_slice"
lef = "build/pingo_slice/abstract/pingo_slice.lef"
gds = "build/pingo_slice/final.gds"
lib = { slow = "build/pingo_slice/abstract/pingo_slice_ss.lib", typical = "build/pingo_slice/abstract/pingo_slice_tt.lib", fast = "build/pingo_slice/abstract/pingo_slice_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/pingo_gse.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pingo_gse.shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous reset inputs; each domain asserts them at once through its own reset synchronizer, whose fall one flop of that clock takes before any logic, and releases them after the two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.start_request", "u_sweep.core_ready", "u_sweep.core_running", "u_sweep.core_done", "u_sweep.bank_sel", "u_sweep.start_ack"]
reason = "START request and acknowledge levels of the four-phase handshake, and the core's status levels, each held until seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb.count", "u_sweep.cycles"]
reason = "COUNT is held by the pending START write until the core acknowledges; CYCLES is stable while done is set and is captured after the synchronized done rises"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the widest register, COUNT, holds bits 23:0 of the APB write data (interface specification, register map); bits 31:24 are ignored on every write"
[[coverage.exclude]]
module = "gse_sweep"
text = ["default: state_next = CLEAR"]
reason = "the sweep state is reset to CLEAR and only ever loads one of the five named codes, so no input reaches the default arm"
