# Release 2.4: release 2.3 with at most 16 fill requests outstanding and
# ID 0x444D5302, on release 2.3's outline.

include = "signoff/dms_eco2.limits.toml"
name = "dms-eco2"
design = "eco/eco2/design.json"

[files]
synth = "build/eco2/synth/dms.v"
def = "build/flow/final_eco2/dms.def"
gds = "build/flow/final_eco2/dms.gds"

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# PORTS THAT THE INTERFACE RESERVES

[[allow]]
what = "constant_output"
names = ["res_data[39]", "res_data[40]", "res_data[41]", "res_data[42]", "res_data[43]", "res_data[44]", "res_data[45]", "res_data[46]", "res_data[47]", "res_data[48]", "res_data[49]", "res_data[50]", "res_data[51]", "res_data[52]", "res_data[53]", "res_data[54]", "res_data[55]", "res_data[56]", "res_data[57]", "res_data[58]", "res_data[59]", "res_data[60]", "res_data[61]", "res_data[62]", "res_data[63]"]
reason = "res_data[63:39] is reserved and reads zero (doc/interface.rst, result word)"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the widest register, FLUSH, takes six bits; apb_pwdata[31:6] are ignored on writes (doc/interface.rst, registers)"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/dms_g12_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dms_shift.sdc"]

# CLOCK-DOMAIN CROSSINGS
# The schemes of doc/specification.rst, Clocks and crossings, with the
# clear request of release 1.1 beside the flush request.

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.bias_req", "u_apb_regs.flush_req", "u_apb_regs.clear_req", "u_apb_regs.status_seen", "u_cdc_core.bias_seen", "u_cdc_core.flush_seen", "u_cdc_core.status_toggle"]
reason = "request and acknowledge levels of the bias, flush and clear handshakes and the toggles of the status handshake, each into the first stage of a two-flop dms_cdc_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2"]
to = ["u_apb_regs.u_core_reset_sync.stage1"]
reason = "the core's reset state, taken to pclk by a two-flop dms_cdc_sync that the APB reset clears"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_apb_regs.u_core_reset_sync.stage1"]
modes = ["shift"]
reason = "in test mode the core reset synchronizer passes rst_n straight through, so the port itself reaches the pclk synchronizer of the core's reset state"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.bias_value", "u_apb_regs.flush_mask", "u_apb_regs.clear_mask", "u_cdc_core.status_value"]
reason = "held buses of the handshakes, unchanged while their request is in flight and loaded on the far side only as the synchronized request rises or the status toggle changes"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "the core reset asserts at the clear pins of its dms_reset_sync and is released through its two flops"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
modes = ["func"]
reason = "the APB reset asserts at the clear pins of its dms_reset_sync and is released through its two flops"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

# POWER

[power]
workload = "test=workload"

# FAULTS OF THE GATED MACRO CLOCKS
# The faults of tests/cases/gate_faults.txt, each planted in the level's
# patched sources, where the bench, with the gate and needed-bank checks
# of the RTL, must fail. make g12lp-faults runs the same list against the
# proof and the duty count as well.

[[fault]]
name = "late_bank_gate"
build = "patch -s -p1 --no-backup-if-mismatch -d build/eco2/src < tests/cases/gate_late_bank.patch"
fails = "bench"

[[fault]]
name = "late_queue_write_gate"
build = "patch -s -p1 --no-backup-if-mismatch -d build/eco2/src < tests/cases/gate_late_queue_write.patch"
fails = "bench"

[[fault]]
name = "needed_bank_unread"
build = "patch -s -p1 --no-backup-if-mismatch -d build/eco2/src < tests/cases/needed_bank_unread.patch"
fails = "bench"

[[fault]]
name = "queue_read_gate_on_write"
build = "patch -s -p1 --no-backup-if-mismatch -d build/eco2/src < tests/cases/read_gate_on_write.patch"
fails = "bench"

[[fault]]
name = "queue_read_gate_also_on_write"
build = "patch -s -p1 --no-backup-if-mismatch -d build/eco2/src < tests/cases/read_gate_also_on_write.patch"
fails = "bench"

# HAND-OFF VIEWS AND SPARES
# Committed copies of what make views-eco2 and make eco2-spares write, held
# to the level's layout.

[[rebuilt]]
committed = "views/eco2/dms.lef"
built = "build/views_eco2/dms.lef"

[[rebuilt]]
committed = "views/eco2/dms_*.lib"
built = "build/views_eco2/dms_*.lib"

[[rebuilt]]
committed = "views/eco2/spares.csv"
built = "build/eco2/spares/spares.csv"

# RELEASE 2.3'S PORTS AND OUTLINE
# The level is laid out on release 2.3's settings and keeps its ports, pins,
# pin order and outline.

[frozen]
start = "build/flow/final_g12cr/dms.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.4 takes release 2.3's place in the cluster, so its ports, pins and outline are release 2.3's"
