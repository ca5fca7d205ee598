include = "signoff/occ.limits.toml"
design = "design.json"

# A whole run reads a 3 mm2 die at two corners and through both decks
patience = 2

# The layout that sign-off judges, a flow variant. The Makefile extracts
# the routed layout before its repair with -D layout=base.
[vars]
layout = "repair"

[files]
synth = "build/occ/synth/occ.v"
def = "build/occ/flow/results/sky130hd/occ/$layout/6_final.def"
gds = "build/occ/flow/occ.gds"

# The run-time LEF copies give every input pin an antenna gate area, which the
# kit's LEF lacks (flow/sram_views.py).
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/occ/flow/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/macros/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/occ/flow/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[mode]]
name = "func"
sdc = ["constraints/occ_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/occ_shift.sdc"]

[[timing.macro_pin]]
name = ["*/addr0", "*/addr1", "*/wmask0"]
reason = "the SRAMs ask for 0.04 ns on these pins, which no cell meets at the slow corner; the SDC holds them to 0.5 ns"

# Power from the workload run's own case, without the far-vector fields that
# it plays after it
[power]
workload = "test=workload +first_case_only"

[[crossing]]
scheme = "synchroniser"
from = [
    "u_config_sync.config_request",
    "u_config_sync.config_acknowledge",
    "u_config_sync.resend_request",
    "u_config_sync.status_request",
    "u_config_sync.status_acknowledge",
    "u_config_sync.status_refresh",
]
reason = "request and acknowledge of the configuration and status handshakes, each into an occ_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.config_holding", "u_config_sync.status_holding"]
reason = "holding registers, each loaded only in the cycle that raises its request, never while a request or acknowledge of its direction is up, in its own side's reset or, for status, before the first shadow copy after a core reset, so each holds still from the request until the acknowledge returns and is copied only after the request has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through occ_reset_sync in their own domain"

[[crossing]]
scheme = "static"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "held inactive while the chains shift, where scan_mode bypasses the reset synchronizers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the chains are stitched after global placement, and scan flops are swapped in after the floorplan"

# Ports that the interface defines as fixed or ignored
[[allow]]
what = "constant_output"
names = [
    "csr_rdata[16]", "csr_rdata[17]", "csr_rdata[18]", "csr_rdata[19]",
    "csr_rdata[20]", "csr_rdata[21]", "csr_rdata[24]", "csr_rdata[25]",
    "csr_rdata[28]", "csr_rdata[29]", "csr_rdata[30]", "csr_rdata[31]",
    "rec_data[121]", "rec_data[122]", "rec_data[123]", "rec_data[124]",
    "rec_data[125]", "rec_data[126]", "rec_data[127]"
]
reason = "read-data bits that are zero in every register of the map, and the output record's reserved bits 127:121, which the interface defines as zero"

[[allow]]
what = "unread_input"
names = [
    "csr_addr[0]", "csr_addr[1]", "csr_wdata[15]", "csr_wdata[16]",
    "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]",
    "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]",
    "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]",
    "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"
]
reason = "the register port ignores address bits 1:0 and every write-data bit above the widest field (GEOMETRY, bits 14:0)"
