include = ["signoff/organetto_gsp.limits.toml", "flow/bump_map.toml"]
design = "design.json"

# The block is about 130,000 instances, so every tool gets three times its time-out.
patience = 3

# The flow variant whose final database is judged; the flow itself writes "base".
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/organetto_gsp/base/1_2_yosys.v"
odb = "build/flow/results/asap7/organetto_gsp/$variant/6_final.odb"
gds = "build/flow/results/asap7/organetto_gsp/$variant/6_final.gds"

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

# CONSTANT OUTPUTS AND UNREAD INPUTS
[[allow]]
what = "constant_output"
names = ["l2_araddr[0]", "l2_araddr[1]", "l2_araddr[2]", "l2_araddr[3]", "l2_araddr[4]", "l2_araddr[5]", "l2_arlen", "l2_arsize", "l2_arburst"]
reason = "every L2 read is one line of two 32-byte beats, INCR, from a line-aligned address"

[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the configuration port answers only OKAY and SLVERR"

[[allow]]
what = "unread_input"
names = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]"]
reason = "registers are 32-bit words, so the byte address bits below the word are ignored"

[[allow]]
what = "unread_input"
names = ["cfg_arprot", "cfg_awprot"]
reason = "the interface ignores AXI4-Lite protection"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "cfg_wstrb[1]", "cfg_wstrb[2]", "cfg_wstrb[3]"]
reason = "every writable field lies in bits 6 to 0 of its register, so only the low byte lane is written"

[[allow]]
what = "unread_input"
names = ["l2_rlast", "l2_rresp[0]"]
reason = "each read has exactly two beats counted by the line buffer, and an error is any response with bit 1 set"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after placement, and the RTL ties scan_out low"

# CONSTANT REGISTERS
[[retimed]]
registers = [
  "u_line_sort.g_layer[1].lane_out[18]",
  "u_line_sort.g_layer[1].lane_out[22]",
  "u_line_sort.g_layer[1].lane_out[26]",
  "u_line_sort.g_layer[1].lane_out[30]",
  "u_line_sort.g_layer[1].lane_out[50]",
  "u_line_sort.g_layer[1].lane_out[54]",
  "u_line_sort.g_layer[1].lane_out[58]",
  "u_line_sort.g_layer[1].lane_out[62]",
  "u_merge_table.g_waiter[0].u_waiter.wr_data[20]",
  "u_line_sort.g_layer[1].lane_out[35]",
  "u_line_sort.g_layer[1].lane_out[39]",
  "u_line_sort.g_layer[1].lane_out[43]",
  "u_line_sort.g_layer[1].lane_out[47]",
  "u_line_sort.g_layer[1].lane_out[51]",
  "u_line_sort.g_layer[1].lane_out[55]",
  "u_line_sort.g_layer[1].lane_out[59]",
  "u_line_sort.g_layer[1].lane_out[63]",
  "u_line_sort.g_layer[3].lane_out[35]",
  "u_line_sort.g_layer[3].lane_out[39]",
  "u_line_sort.g_layer[3].lane_out[43]",
  "u_line_sort.g_layer[3].lane_out[47]",
  "u_line_sort.g_layer[3].lane_out[51]",
  "u_line_sort.g_layer[3].lane_out[55]",
  "u_line_sort.g_layer[3].lane_out[59]",
  "u_line_sort.g_layer[3].lane_out[63]",
  "u_line_sort.g_layer[5].lane_out[35]",
  "u_line_sort.g_layer[5].lane_out[39]",
  "u_line_sort.g_layer[5].lane_out[43]",
  "u_line_sort.g_layer[5].lane_out[47]",
  "u_line_sort.g_layer[5].lane_out[51]",
  "u_line_sort.g_layer[5].lane_out[55]",
  "u_line_sort.g_layer[5].lane_out[59]",
  "u_line_sort.g_layer[5].lane_out[63]",
]
reason = "flops with no reset that load 1 whenever they load (bit 3 of the lane number in sort positions 8 to 15 of layers 1, 3 and 5, bit 2 of positions 4 to 7 and 12 to 15 of layer 1, and the valid bit of a waiter record); synthesis ties each to 1"

# POWER
[power]
workload = "test=workload"
# Power is averaged over the peak part of the run, between the marks that the bench prints,
# and not over reset, the tile memory's first writes and the drain.
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Every SRAM is charged at least 4 mW in the peak run. Liberty gives 2.15 mW for each clock
# pin that toggles every cycle and 0.13 mW of leakage, so a 1RW macro needs 1.72 mW more.
# The register files have two clock pins and reach 4.43 mW on Liberty alone, so they take no
# entry here (signoff refuses an entry of 0).
[power.macro_mw]
fakeram7_64x256 = 1.72
fakeram_256x64 = 1.72
