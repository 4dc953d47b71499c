include = "signoff/coloane_red.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/coloane_red/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/coloane_red/base/6_final.odb"
gds   = "build/flow/results/asap7/coloane_red/base/6_final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flip-flop for its SDFH scan twin after the floorplan and stitches 16 chains after global placement; the RTL only declares the scan ports, with scan_out tied low"

# =============================================================================
# Crossings
# =============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset request from outside the block, synchronized by reset_sync (two stages)"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in shift every flip-flop takes SI, so the synchronizer stages are links of a scan chain; the tester holds rst_n high while it shifts"

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]
