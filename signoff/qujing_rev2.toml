include = "signoff/qujing.limits.toml"
name = "qujing-$variant"
design = "design.json"
patience = 3

# The base configuration is repeated here rather than included, because its
# [frozen] table holds the base die, which rev2 gives up. A change to the
# benches, modes, crossings or allowances of one file is made in the other too.
[vars]
variant = "rev2"

[files]
synth = "build/flow/synth/qujing.v"
def = "build/flow/orfs/results/asap7/qujing/$variant/6_final.def"
gds = "build/flow/orfs/results/asap7/qujing/$variant/6_final.gds"

# Rev2 is the base netlist in a die without the east strip. Its pins are held
# to the delivered base layout. The netlist is not held here: each outline
# stitches its scan chains along its own clock tree, so the scan inputs of
# about 12,300 registers differ; the functional netlist is the same, as the
# floorplan netlists compare equal (make check-rev2) and each layout is proved
# equal to the one synthesized netlist.
[frozen]
start = "build/flow/orfs/results/asap7/qujing/base_eco/6_final.def"
keep = ["pins", "pin_order"]
reason = "rev2 keeps every west, north and south pin of the base at its exact position and in the same order"

# workload power with the macro clocks gated, against 91.5 mW in release 1.1
[[goal]]
figure = "power_mw"
max = 60

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "983" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "983" }

[[extra_bench]]
top = "qujing_macro_tb"
files = ["tb/qujing_tb.sv", "tb/qujing_macro_tb.sv"]
plusargs = [
  "+test=random +seed=1",
  "+test=extremes +seed=2",
  "+test=stalls +seed=3",
  "+test=starts +seed=4",
  "+test=core_reset +seed=5",
  "+test=reg_reset +seed=6",
  "+test=snapshot_sweep +seed=7",
  "+test=both_resets +seed=8 +verilator+rand+reset+2",
  "+test=framing +seed=9",
  "+test=workload",
  "+test=ties +seed=12",
  "+test=random +seed=11",
]

[[extra_bench]]
top = "qujing_idle_tb"
files = ["tb/qujing_idle_tb.sv"]
plusargs = [
  "+test=idle +seed=1",
  "+test=idle +seed=4 +verilator+rand+reset+2",
  "+test=reset_sweep +seed=2",
  "+test=reset_sweep +seed=3 +verilator+rand+reset+2",
]

[power]
mode = "func"
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; scan_out is gated by scan_en"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.snapshot_req", "u_register_port.status_req", "u_register_port.snapshot_ack", "u_register_port.status_ack", "u_report_sequencer.report_open"]
reason = "four-phase snapshot and status handshakes and the report-open level, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.snapshot_data"]
reason = "loaded at every edge at which the acknowledge rises (a register reset can withhold that acknowledge but not the load) and at none while it is high; the core captures only behind the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_flags", "u_register_port.held_close", "u_register_port.held_matrices", "u_register_port.held_nodes"]
reason = "loaded at the edge that raises the request and not again until the synchronized acknowledge has fallen; the register domain copies them only behind the synchronized request"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "in test mode each synchronized reset follows its pin, so the tester controls reset directly"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "every register field is 16 bits or narrower, so the upper half of a write word is ignored"
