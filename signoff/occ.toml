include = "signoff/occ.limits.toml"
design = "design.json"

[files]
synth = "build/occ/synth/occ.v"
def = "build/occ/flow/results/sky130hd/occ/base/6_final.def"
gds = "build/occ/flow/results/sky130hd/occ/base/6_final.gds"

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
reason = "holding registers, loaded with the request and copied only after the request has passed its synchronizer"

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
