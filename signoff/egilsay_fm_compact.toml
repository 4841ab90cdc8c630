include = "signoff/egilsay_fm_compact.limits.toml"
name = "egilsay_fm-compact"
design = "design.json"

[files]
synth = "build/synth/egilsay_fm.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/egilsay_fm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/egilsay_fm_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after the floorplan"

# POWER
[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["hrdata[16]", "hrdata[17]", "hrdata[18]", "hrdata[19]", "hrdata[20]", "hrdata[21]", "hrdata[22]", "hrdata[23]", "hrdata[24]", "hrdata[25]", "hrdata[26]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[30]", "hrdata[31]"]
reason = "every register is at most 16 bits wide, so the upper half of the read data is always zero"

[[allow]]
what = "constant_output"
names = ["mr_data[25]", "mr_data[26]", "mr_data[27]", "mr_data[28]", "mr_data[29]"]
reason = "bits 29 to 25 of a match record are zero by definition of the record format"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "IDLE and BUSY get the same zero-wait OKAY, so only htrans[1] is read, and no writable register field lies above bit 8"

[[allow]]
what = "unread_input"
names = ["kp_data[273]", "kp_data[274]", "kp_data[275]", "kp_data[276]", "kp_data[277]", "kp_data[278]", "kp_data[279]", "kp_data[280]", "kp_data[281]", "kp_data[282]", "kp_data[283]", "kp_data[284]", "kp_data[285]", "mp_data[280]", "mp_data[281]", "mp_data[282]", "mp_data[283]", "mp_data[284]", "mp_data[285]"]
reason = "reserved fields of the keypoint and map-point beats, ignored by definition of the beat format"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_crossing.request", "u_host.u_crossing.acknowledge", "u_host.u_crossing.core_settle[4]", "u_host.u_crossing.host_settle[3]"]
reason = "the request and acknowledge of the four-phase handshake, and each domain's reset indication, pass two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.sync_stage1"]
modes = ["func"]
reason = "the core reset input is asynchronous to clk and reaches only its reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_crossing.access_address", "u_host.u_crossing.access_data", "u_host.u_crossing.access_write"]
reason = "address, write data and write flag are held while the request is up, and the core loads its registers only on the synchronized request edge"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_regs.read_data"]
reason = "the read data are held while the acknowledge is up, and the AHB side takes them only on the synchronized acknowledge"

# AREA RECOVERY
# Release 1.7 is the function of release 1.5 laid out again from synthesis,
# as in release 1.6, in a die of at most 80% of 1.6's area, with its own
# floorplan, pins, supply grid, clock tree and spare modules. Only the
# block's ports stay those of release 1.0. The copy sees the routed 1.0
# layout under build/base.
[frozen]
start = "build/base/final.def"
keep = ["ports"]
reason = "an area-recovery derivative keeps the block's interface, while its outline, pins and straps are new"

# GOALS OF RELEASE 1.7
# Set before the first layout run. The core clock stays at 1.25 GHz with at
# least 10 ps of setup slack left to the integration. Cell area and
# standard-cell power in the full window may reach release 1.6's figures
# (7,302.6 um2 and 12.082 mW, run 42) plus 1%, as this command measures
# both. The die area is the limits' own goal. The idle and quarter windows,
# and the spares, are held by the project's checks.
[[goal]]
figure = "period_ns"
max = 0.800

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 12.20

[[goal]]
figure = "cell_area_um2"
max = 7376
