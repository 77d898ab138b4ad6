include = "signoff/grossular_tai.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Macros and their simulation models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/tai_sram_model.sv", "rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/tai_sram_model.sv", "rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/tai_sram_model.sv", "rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/tai_sram_model.sv", "rtl/models/fakeram7_64x256.sv"]

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, between each scan_in bit and its qualified scan_out gate"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n", "tap_trst_n"]
reason = "each reset pin is asserted asynchronously and released through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start_reg", "u_mbist.done_reg", "u_test_ctrl.kc_flag_reg", "u_csr_sync.rst_copy_reg", "u_csr_sync.ring_req_reg", "u_csr_sync.core_ack_reg"]
gated_by = ["u_test_ctrl.rst_reg", "u_csr_sync.rst_copy_reg", "u_test_ctrl.scan_qual_reg"]
reason = "level signals held for many cycles of the receiving clock: BIST start into clk (test mode and BIST select are held by case analysis in every mode), BIST done and the key-clear flag into tap_tck, the core reset into ring_clk, and the request and acknowledge of the register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.pass_reg", "u_mbist.fail_macro*", "u_mbist.fail_address*"]
reason = "BIST results are stable while done is set, and the TAP side loads them once, on the synchronized rise of done"

[[crossing]]
scheme = "qualified"
from = ["u_csr_sync.ring_write_reg", "u_csr_sync.ring_wdata*", "u_csr_sync.ring_addr*"]
reason = "the request fields are held from before the request rises until its acknowledge returns, and the clk side loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr_sync.core_rdata*", "u_csr_sync.core_error_reg"]
reason = "the response fields are held while the acknowledge is high, and the ring side loads them on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["u_test_ctrl.scan_qual_reg"]
modes = ["shift"]
reason = "scan_qual is set once after the key clear, before the first shift, and stays set through the whole shift"
