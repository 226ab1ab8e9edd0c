include = ["signoff/organetto_gsp.limits.toml", "flow/bump_map.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/organetto_gsp/base/1_2_yosys.v"
odb = "build/flow/results/asap7/organetto_gsp/base/6_final.odb"
gds = "build/flow/results/asap7/organetto_gsp/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# The kit's models of these four are missing or have other ports, so the project's own stand in.
[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["tb/models/fakeram_256x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin, asserted at once and released through gsp_reset_sync"

[[crossing]]
scheme = "reset"
from = ["lite_rst_n"]
modes = ["func"]
reason = "asynchronous configuration reset pin, asserted at once and released through gsp_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lite_rst_n"]
modes = ["shift"]
reason = "test_mode routes each reset pin around its synchroniser, and the tester holds it still while the chains shift"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after placement, and the RTL ties scan_out low"

# POWER
[power]
workload = "test=workload"

# Every SRAM is charged at least 4 mW in the peak run. Liberty gives 2.15 mW for each clock
# pin that toggles every cycle and 0.13 mW of leakage, so a 1RW macro needs 1.72 mW more.
# The register files have two clock pins and reach 4.43 mW on Liberty alone, so they take no
# entry here (signoff refuses an entry of 0).
[power.macro_mw]
fakeram7_64x256 = 1.72
fakeram_256x64 = 1.72
