# ============================================================================
# pampas_mie_eco.toml
# Sign-off configuration of the ECO revision
# ============================================================================

include = "signoff/pampas_mie_eco.limits.toml"
design  = "design_eco.json"
patience = 3

[files]
synth = "build/pampas_mie_eco/synth/pampas_mie.v"
def   = "build/pampas_mie_eco/final.def"
gds   = "build/pampas_mie_eco/final.gds"

# ----------------------------------------------------------------------------
# Frozen base layout
# ----------------------------------------------------------------------------

# The ECO is a script on the routed base. Its start is the base's final DEF,
# copied by make eco-start. New flops hang on existing clock leaves, so the
# tree's cells, places and nets stay, and the flops are its only new sinks.
[frozen]
start  = "build/pampas_mie_eco/start.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_front.u_order_table.g_entry*.slot*", "u_config.base_rule*", "u_ring_node.ctrl_base_rule_q*",
          "u_front.u_request_pipe.s4_number[2]$_DFF_P_",
          "_153647_", "_153924_", "_153929_", "_153940_", "_153956_", "_178611_", "_178612_", "_178614_",
          "_183031_", "_183032_", "_183072_", "_183077_", "_183082_", "_183252_", "_199001_", "_199003_",
          "_199005_", "_205040_", "_205044_", "_205046_", "_205056_", "_220542_", "rebuffer17781"]
reason = "the 48 slot registers of the ordering table and the two copies of the ring bit base_rule are the ECO's new flops, each on an existing clock leaf of its own domain (specification, section 8.2); the slot number's bit 2 register is resized from SDFHx1 to SDFHx2 by the ECO's footprint-keeping repair and shifts by one site; the 23 removed cells are the base's own-entry decode of the ordering table and its buffers, which the ECO's kill terms replace (ECO layout stage E5, its log's lines ECO removed and ECO moved; layout record of the mended RTL, section 3)"

# At most 300 cells added or moved (requirements, functional ECO)
[[goal]]
figure = "eco_cells_added_or_moved"
value  = "cells_added + cells_moved"
max    = 300

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pampas_mie_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pampas_mie_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and their simulation models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.status_req", "u_config.xfer_ack", "u_ring_node.status_ack", "u_ring_node.xfer_req"]
reason = "requests and acknowledges of the two four-phase handshakes, each into a two-stage synchronizer (specification, section 11.3)"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.reset_stage1_q"]
reason = "the core reset is asynchronous and synchronized in its domain (specification, section 11.2)"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.reset_stage1_q"]
reason = "the ring reset is asynchronous and synchronized in its domain (specification, section 11.2)"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.ring_region_base", "u_ring_node.ring_meta_base", "u_ring_node.ring_lmin",
          "u_ring_node.ring_key", "u_ring_node.ring_hpow", "u_ring_node.ring_depth", "u_ring_node.xfer_kind",
          "u_ring_node.ctrl_enable_q", "u_ring_node.ctrl_base_rule_q", "u_ring_node.ctrl_clear_q"]
reason = "held by the ring from before xfer_req rises until xfer_ack, and taken by the core on the synchronized request (specification, section 11.3)"

[[crossing]]
scheme = "qualified"
from   = ["u_config.status_word"]
reason = "held by the core while status_req is high, and taken by the ring on the synchronized request (specification, section 11.3)"

# ----------------------------------------------------------------------------
# Constant ports
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
          "m_axi_araddr[5]", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]",
          "m_axi_awaddr[4]", "m_axi_awaddr[5]", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_arlock",
          "m_axi_arcache", "m_axi_arprot", "m_axi_arqos", "m_axi_awid", "m_axi_awlen", "m_axi_awsize",
          "m_axi_awburst", "m_axi_awlock", "m_axi_awcache", "m_axi_awprot", "m_axi_awqos", "m_axi_wstrb",
          "m_axi_wlast"]
reason = "every AXI transfer is one aligned 64-byte beat with fixed attributes, and writes use one ID (interface specification, section 1.3)"

[[allow]]
what   = "unread_input"
names  = ["w_req_addr[0]", "w_req_addr[1]", "w_req_addr[2]", "w_req_addr[3]", "w_req_addr[4]", "w_req_addr[5]"]
reason = "requests name whole 64-byte lines, so the byte offset is ignored (interface specification, section 1.1)"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The SoC feeds each rail at points on the M9 straps on a 50 um pitch
[power]
mode     = "func"
workload = "test=workload"
# begin of the feed points, written by scripts/power_sources.py
sources.VDD = [["M9", 19.17, 18.0], ["M9", 19.17, 21.0], ["M9", 19.17, 25.0], ["M9", 19.17, 29.0], ["M9", 19.17, 32.0], ["M9", 25.65, 18.0], ["M9", 25.65, 21.0], ["M9", 25.65, 25.0], ["M9", 25.65, 29.0], ["M9", 25.65, 32.0], ["M9", 71.01, 18.0], ["M9", 71.01, 21.0], ["M9", 71.01, 25.0], ["M9", 71.01, 29.0], ["M9", 71.01, 32.0], ["M9", 77.49, 18.0], ["M9", 77.49, 21.0], ["M9", 77.49, 25.0], ["M9", 77.49, 29.0], ["M9", 77.49, 32.0], ["M9", 122.85, 18.0], ["M9", 122.85, 21.0], ["M9", 122.85, 25.0], ["M9", 122.85, 29.0], ["M9", 122.85, 32.0], ["M9", 129.33, 18.0], ["M9", 129.33, 21.0], ["M9", 129.33, 25.0], ["M9", 129.33, 29.0], ["M9", 129.33, 32.0], ["M9", 168.21, 18.0], ["M9", 168.21, 21.0], ["M9", 168.21, 25.0], ["M9", 168.21, 29.0], ["M9", 168.21, 32.0], ["M9", 174.69, 18.0], ["M9", 174.69, 21.0], ["M9", 174.69, 25.0], ["M9", 174.69, 29.0], ["M9", 174.69, 32.0], ["M9", 181.17, 18.0], ["M9", 181.17, 21.0], ["M9", 181.17, 25.0], ["M9", 181.17, 29.0], ["M9", 181.17, 32.0], ["M9", 220.05, 18.0], ["M9", 220.05, 21.0], ["M9", 220.05, 25.0], ["M9", 220.05, 29.0], ["M9", 220.05, 32.0], ["M9", 226.53, 18.0], ["M9", 226.53, 21.0], ["M9", 226.53, 25.0], ["M9", 226.53, 29.0], ["M9", 226.53, 32.0], ["M9", 271.89, 18.0], ["M9", 271.89, 21.0], ["M9", 271.89, 25.0], ["M9", 271.89, 29.0], ["M9", 271.89, 32.0], ["M9", 278.37, 18.0], ["M9", 278.37, 21.0], ["M9", 278.37, 25.0], ["M9", 278.37, 29.0], ["M9", 278.37, 32.0], ["M9", 323.73, 18.0], ["M9", 323.73, 21.0], ["M9", 323.73, 25.0], ["M9", 323.73, 29.0], ["M9", 323.73, 32.0], ["M9", 330.21, 18.0], ["M9", 330.21, 21.0], ["M9", 330.21, 25.0], ["M9", 330.21, 29.0], ["M9", 330.21, 32.0], ["M9", 19.17, 68.0], ["M9", 19.17, 71.0], ["M9", 19.17, 75.0], ["M9", 19.17, 79.0], ["M9", 19.17, 82.0], ["M9", 25.65, 68.0], ["M9", 25.65, 71.0], ["M9", 25.65, 75.0], ["M9", 25.65, 79.0], ["M9", 25.65, 82.0], ["M9", 71.01, 68.0], ["M9", 71.01, 71.0], ["M9", 71.01, 75.0], ["M9", 71.01, 79.0], ["M9", 71.01, 82.0], ["M9", 77.49, 68.0], ["M9", 77.49, 71.0], ["M9", 77.49, 75.0], ["M9", 77.49, 79.0], ["M9", 77.49, 82.0], ["M9", 122.85, 68.0], ["M9", 122.85, 71.0], ["M9", 122.85, 75.0], ["M9", 122.85, 79.0], ["M9", 122.85, 82.0], ["M9", 129.33, 68.0], ["M9", 129.33, 71.0], ["M9", 129.33, 75.0], ["M9", 129.33, 79.0], ["M9", 129.33, 82.0], ["M9", 168.21, 68.0], ["M9", 168.21, 71.0], ["M9", 168.21, 75.0], ["M9", 168.21, 79.0], ["M9", 168.21, 82.0], ["M9", 174.69, 68.0], ["M9", 174.69, 71.0], ["M9", 174.69, 75.0], ["M9", 174.69, 79.0], ["M9", 174.69, 82.0], ["M9", 181.17, 68.0], ["M9", 181.17, 71.0], ["M9", 181.17, 75.0], ["M9", 181.17, 79.0], ["M9", 181.17, 82.0], ["M9", 220.05, 68.0], ["M9", 220.05, 71.0], ["M9", 220.05, 75.0], ["M9", 220.05, 79.0], ["M9", 220.05, 82.0], ["M9", 226.53, 68.0], ["M9", 226.53, 71.0], ["M9", 226.53, 75.0], ["M9", 226.53, 79.0], ["M9", 226.53, 82.0], ["M9", 271.89, 68.0], ["M9", 271.89, 71.0], ["M9", 271.89, 75.0], ["M9", 271.89, 79.0], ["M9", 271.89, 82.0], ["M9", 278.37, 68.0], ["M9", 278.37, 71.0], ["M9", 278.37, 75.0], ["M9", 278.37, 79.0], ["M9", 278.37, 82.0], ["M9", 323.73, 68.0], ["M9", 323.73, 71.0], ["M9", 323.73, 75.0], ["M9", 323.73, 79.0], ["M9", 323.73, 82.0], ["M9", 330.21, 68.0], ["M9", 330.21, 71.0], ["M9", 330.21, 75.0], ["M9", 330.21, 79.0], ["M9", 330.21, 82.0], ["M9", 19.17, 118.0], ["M9", 19.17, 121.0], ["M9", 19.17, 125.0], ["M9", 19.17, 129.0], ["M9", 19.17, 132.0], ["M9", 25.65, 118.0], ["M9", 25.65, 121.0], ["M9", 25.65, 125.0], ["M9", 25.65, 129.0], ["M9", 25.65, 132.0], ["M9", 71.01, 118.0], ["M9", 71.01, 121.0], ["M9", 71.01, 125.0], ["M9", 71.01, 129.0], ["M9", 71.01, 132.0], ["M9", 77.49, 118.0], ["M9", 77.49, 121.0], ["M9", 77.49, 125.0], ["M9", 77.49, 129.0], ["M9", 77.49, 132.0], ["M9", 122.85, 118.0], ["M9", 122.85, 121.0], ["M9", 122.85, 125.0], ["M9", 122.85, 129.0], ["M9", 122.85, 132.0], ["M9", 129.33, 118.0], ["M9", 129.33, 121.0], ["M9", 129.33, 125.0], ["M9", 129.33, 129.0], ["M9", 129.33, 132.0], ["M9", 168.21, 118.0], ["M9", 168.21, 121.0], ["M9", 168.21, 125.0], ["M9", 168.21, 129.0], ["M9", 168.21, 132.0], ["M9", 174.69, 118.0], ["M9", 174.69, 121.0], ["M9", 174.69, 125.0], ["M9", 174.69, 129.0], ["M9", 174.69, 132.0], ["M9", 181.17, 118.0], ["M9", 181.17, 121.0], ["M9", 181.17, 125.0], ["M9", 181.17, 129.0], ["M9", 181.17, 132.0], ["M9", 220.05, 118.0], ["M9", 220.05, 121.0], ["M9", 220.05, 125.0], ["M9", 220.05, 129.0], ["M9", 220.05, 132.0], ["M9", 226.53, 118.0], ["M9", 226.53, 121.0], ["M9", 226.53, 125.0], ["M9", 226.53, 129.0], ["M9", 226.53, 132.0], ["M9", 271.89, 118.0], ["M9", 271.89, 121.0], ["M9", 271.89, 125.0], ["M9", 271.89, 129.0], ["M9", 271.89, 132.0], ["M9", 278.37, 118.0], ["M9", 278.37, 121.0], ["M9", 278.37, 125.0], ["M9", 278.37, 129.0], ["M9", 278.37, 132.0], ["M9", 323.73, 118.0], ["M9", 323.73, 121.0], ["M9", 323.73, 125.0], ["M9", 323.73, 129.0], ["M9", 323.73, 132.0], ["M9", 330.21, 118.0], ["M9", 330.21, 121.0], ["M9", 330.21, 125.0], ["M9", 330.21, 129.0], ["M9", 330.21, 132.0], ["M9", 19.17, 168.0], ["M9", 19.17, 171.0], ["M9", 19.17, 175.0], ["M9", 19.17, 179.0], ["M9", 19.17, 182.0], ["M9", 25.65, 168.0], ["M9", 25.65, 171.0], ["M9", 25.65, 175.0], ["M9", 25.65, 179.0], ["M9", 25.65, 182.0], ["M9", 71.01, 168.0], ["M9", 71.01, 171.0], ["M9", 71.01, 175.0], ["M9", 71.01, 179.0], ["M9", 71.01, 182.0], ["M9", 77.49, 168.0], ["M9", 77.49, 171.0], ["M9", 77.49, 175.0], ["M9", 77.49, 179.0], ["M9", 77.49, 182.0], ["M9", 122.85, 168.0], ["M9", 122.85, 171.0], ["M9", 122.85, 175.0], ["M9", 122.85, 179.0], ["M9", 122.85, 182.0], ["M9", 129.33, 168.0], ["M9", 129.33, 171.0], ["M9", 129.33, 175.0], ["M9", 129.33, 179.0], ["M9", 129.33, 182.0], ["M9", 168.21, 168.0], ["M9", 168.21, 171.0], ["M9", 168.21, 175.0], ["M9", 168.21, 179.0], ["M9", 168.21, 182.0], ["M9", 174.69, 168.0], ["M9", 174.69, 171.0], ["M9", 174.69, 175.0], ["M9", 174.69, 179.0], ["M9", 174.69, 182.0], ["M9", 181.17, 168.0], ["M9", 181.17, 171.0], ["M9", 181.17, 175.0], ["M9", 181.17, 179.0], ["M9", 181.17, 182.0], ["M9", 220.05, 168.0], ["M9", 220.05, 171.0], ["M9", 220.05, 175.0], ["M9", 220.05, 179.0], ["M9", 220.05, 182.0], ["M9", 226.53, 168.0], ["M9", 226.53, 171.0], ["M9", 226.53, 175.0], ["M9", 226.53, 179.0], ["M9", 226.53, 182.0], ["M9", 271.89, 168.0], ["M9", 271.89, 171.0], ["M9", 271.89, 175.0], ["M9", 271.89, 179.0], ["M9", 271.89, 182.0], ["M9", 278.37, 168.0], ["M9", 278.37, 171.0], ["M9", 278.37, 175.0], ["M9", 278.37, 179.0], ["M9", 278.37, 182.0], ["M9", 323.73, 168.0], ["M9", 323.73, 171.0], ["M9", 323.73, 175.0], ["M9", 323.73, 179.0], ["M9", 323.73, 182.0], ["M9", 330.21, 168.0], ["M9", 330.21, 171.0], ["M9", 330.21, 175.0], ["M9", 330.21, 179.0], ["M9", 330.21, 182.0], ["M9", 19.17, 218.0], ["M9", 19.17, 221.0], ["M9", 19.17, 225.0], ["M9", 19.17, 229.0], ["M9", 19.17, 232.0], ["M9", 25.65, 218.0], ["M9", 25.65, 221.0], ["M9", 25.65, 225.0], ["M9", 25.65, 229.0], ["M9", 25.65, 232.0], ["M9", 71.01, 218.0], ["M9", 71.01, 221.0], ["M9", 71.01, 225.0], ["M9", 71.01, 229.0], ["M9", 71.01, 232.0], ["M9", 77.49, 218.0], ["M9", 77.49, 221.0], ["M9", 77.49, 225.0], ["M9", 77.49, 229.0], ["M9", 77.49, 232.0], ["M9", 122.85, 218.0], ["M9", 122.85, 221.0], ["M9", 122.85, 225.0], ["M9", 122.85, 229.0], ["M9", 122.85, 232.0], ["M9", 129.33, 218.0], ["M9", 129.33, 221.0], ["M9", 129.33, 225.0], ["M9", 129.33, 229.0], ["M9", 129.33, 232.0], ["M9", 168.21, 218.0], ["M9", 168.21, 221.0], ["M9", 168.21, 225.0], ["M9", 168.21, 229.0], ["M9", 168.21, 232.0], ["M9", 174.69, 218.0], ["M9", 174.69, 221.0], ["M9", 174.69, 225.0], ["M9", 174.69, 229.0], ["M9", 174.69, 232.0], ["M9", 181.17, 218.0], ["M9", 181.17, 221.0], ["M9", 181.17, 225.0], ["M9", 181.17, 229.0], ["M9", 181.17, 232.0], ["M9", 220.05, 218.0], ["M9", 220.05, 221.0], ["M9", 220.05, 225.0], ["M9", 220.05, 229.0], ["M9", 220.05, 232.0], ["M9", 226.53, 218.0], ["M9", 226.53, 221.0], ["M9", 226.53, 225.0], ["M9", 226.53, 229.0], ["M9", 226.53, 232.0], ["M9", 271.89, 218.0], ["M9", 271.89, 221.0], ["M9", 271.89, 225.0], ["M9", 271.89, 229.0], ["M9", 271.89, 232.0], ["M9", 278.37, 218.0], ["M9", 278.37, 221.0], ["M9", 278.37, 225.0], ["M9", 278.37, 229.0], ["M9", 278.37, 232.0], ["M9", 323.73, 218.0], ["M9", 323.73, 221.0], ["M9", 323.73, 225.0], ["M9", 323.73, 229.0], ["M9", 323.73, 232.0], ["M9", 330.21, 218.0], ["M9", 330.21, 221.0], ["M9", 330.21, 225.0], ["M9", 330.21, 229.0], ["M9", 330.21, 232.0]]
sources.VSS = [["M9", 22.41, 43.0], ["M9", 22.41, 46.0], ["M9", 22.41, 50.0], ["M9", 22.41, 54.0], ["M9", 22.41, 57.0], ["M9", 28.89, 43.0], ["M9", 28.89, 46.0], ["M9", 28.89, 50.0], ["M9", 28.89, 54.0], ["M9", 28.89, 57.0], ["M9", 74.25, 43.0], ["M9", 74.25, 46.0], ["M9", 74.25, 50.0], ["M9", 74.25, 54.0], ["M9", 74.25, 57.0], ["M9", 80.73, 43.0], ["M9", 80.73, 46.0], ["M9", 80.73, 50.0], ["M9", 80.73, 54.0], ["M9", 80.73, 57.0], ["M9", 119.61, 43.0], ["M9", 119.61, 46.0], ["M9", 119.61, 50.0], ["M9", 119.61, 54.0], ["M9", 119.61, 57.0], ["M9", 126.09, 43.0], ["M9", 126.09, 46.0], ["M9", 126.09, 50.0], ["M9", 126.09, 54.0], ["M9", 126.09, 57.0], ["M9", 171.45, 43.0], ["M9", 171.45, 46.0], ["M9", 171.45, 50.0], ["M9", 171.45, 54.0], ["M9", 171.45, 57.0], ["M9", 177.93, 43.0], ["M9", 177.93, 46.0], ["M9", 177.93, 50.0], ["M9", 177.93, 54.0], ["M9", 177.93, 57.0], ["M9", 223.29, 43.0], ["M9", 223.29, 46.0], ["M9", 223.29, 50.0], ["M9", 223.29, 54.0], ["M9", 223.29, 57.0], ["M9", 229.77, 43.0], ["M9", 229.77, 46.0], ["M9", 229.77, 50.0], ["M9", 229.77, 54.0], ["M9", 229.77, 57.0], ["M9", 268.65, 43.0], ["M9", 268.65, 46.0], ["M9", 268.65, 50.0], ["M9", 268.65, 54.0], ["M9", 268.65, 57.0], ["M9", 275.13, 43.0], ["M9", 275.13, 46.0], ["M9", 275.13, 50.0], ["M9", 275.13, 54.0], ["M9", 275.13, 57.0], ["M9", 281.61, 43.0], ["M9", 281.61, 46.0], ["M9", 281.61, 50.0], ["M9", 281.61, 54.0], ["M9", 281.61, 57.0], ["M9", 320.49, 43.0], ["M9", 320.49, 46.0], ["M9", 320.49, 50.0], ["M9", 320.49, 54.0], ["M9", 320.49, 57.0], ["M9", 326.97, 43.0], ["M9", 326.97, 46.0], ["M9", 326.97, 50.0], ["M9", 326.97, 54.0], ["M9", 326.97, 57.0], ["M9", 22.41, 93.0], ["M9", 22.41, 96.0], ["M9", 22.41, 100.0], ["M9", 22.41, 104.0], ["M9", 22.41, 107.0], ["M9", 28.89, 93.0], ["M9", 28.89, 96.0], ["M9", 28.89, 100.0], ["M9", 28.89, 104.0], ["M9", 28.89, 107.0], ["M9", 74.25, 93.0], ["M9", 74.25, 96.0], ["M9", 74.25, 100.0], ["M9", 74.25, 104.0], ["M9", 74.25, 107.0], ["M9", 80.73, 93.0], ["M9", 80.73, 96.0], ["M9", 80.73, 100.0], ["M9", 80.73, 104.0], ["M9", 80.73, 107.0], ["M9", 119.61, 93.0], ["M9", 119.61, 96.0], ["M9", 119.61, 100.0], ["M9", 119.61, 104.0], ["M9", 119.61, 107.0], ["M9", 126.09, 93.0], ["M9", 126.09, 96.0], ["M9", 126.09, 100.0], ["M9", 126.09, 104.0], ["M9", 126.09, 107.0], ["M9", 171.45, 93.0], ["M9", 171.45, 96.0], ["M9", 171.45, 100.0], ["M9", 171.45, 104.0], ["M9", 171.45, 107.0], ["M9", 177.93, 93.0], ["M9", 177.93, 96.0], ["M9", 177.93, 100.0], ["M9", 177.93, 104.0], ["M9", 177.93, 107.0], ["M9", 223.29, 93.0], ["M9", 223.29, 96.0], ["M9", 223.29, 100.0], ["M9", 223.29, 104.0], ["M9", 223.29, 107.0], ["M9", 229.77, 93.0], ["M9", 229.77, 96.0], ["M9", 229.77, 100.0], ["M9", 229.77, 104.0], ["M9", 229.77, 107.0], ["M9", 268.65, 93.0], ["M9", 268.65, 96.0], ["M9", 268.65, 100.0], ["M9", 268.65, 104.0], ["M9", 268.65, 107.0], ["M9", 275.13, 93.0], ["M9", 275.13, 96.0], ["M9", 275.13, 100.0], ["M9", 275.13, 104.0], ["M9", 275.13, 107.0], ["M9", 281.61, 93.0], ["M9", 281.61, 96.0], ["M9", 281.61, 100.0], ["M9", 281.61, 104.0], ["M9", 281.61, 107.0], ["M9", 320.49, 93.0], ["M9", 320.49, 96.0], ["M9", 320.49, 100.0], ["M9", 320.49, 104.0], ["M9", 320.49, 107.0], ["M9", 326.97, 93.0], ["M9", 326.97, 96.0], ["M9", 326.97, 100.0], ["M9", 326.97, 104.0], ["M9", 326.97, 107.0], ["M9", 22.41, 143.0], ["M9", 22.41, 146.0], ["M9", 22.41, 150.0], ["M9", 22.41, 154.0], ["M9", 22.41, 157.0], ["M9", 28.89, 143.0], ["M9", 28.89, 146.0], ["M9", 28.89, 150.0], ["M9", 28.89, 154.0], ["M9", 28.89, 157.0], ["M9", 74.25, 143.0], ["M9", 74.25, 146.0], ["M9", 74.25, 150.0], ["M9", 74.25, 154.0], ["M9", 74.25, 157.0], ["M9", 80.73, 143.0], ["M9", 80.73, 146.0], ["M9", 80.73, 150.0], ["M9", 80.73, 154.0], ["M9", 80.73, 157.0], ["M9", 119.61, 143.0], ["M9", 119.61, 146.0], ["M9", 119.61, 150.0], ["M9", 119.61, 154.0], ["M9", 119.61, 157.0], ["M9", 126.09, 143.0], ["M9", 126.09, 146.0], ["M9", 126.09, 150.0], ["M9", 126.09, 154.0], ["M9", 126.09, 157.0], ["M9", 171.45, 143.0], ["M9", 171.45, 146.0], ["M9", 171.45, 150.0], ["M9", 171.45, 154.0], ["M9", 171.45, 157.0], ["M9", 177.93, 143.0], ["M9", 177.93, 146.0], ["M9", 177.93, 150.0], ["M9", 177.93, 154.0], ["M9", 177.93, 157.0], ["M9", 223.29, 143.0], ["M9", 223.29, 146.0], ["M9", 223.29, 150.0], ["M9", 223.29, 154.0], ["M9", 223.29, 157.0], ["M9", 229.77, 143.0], ["M9", 229.77, 146.0], ["M9", 229.77, 150.0], ["M9", 229.77, 154.0], ["M9", 229.77, 157.0], ["M9", 268.65, 143.0], ["M9", 268.65, 146.0], ["M9", 268.65, 150.0], ["M9", 268.65, 154.0], ["M9", 268.65, 157.0], ["M9", 275.13, 143.0], ["M9", 275.13, 146.0], ["M9", 275.13, 150.0], ["M9", 275.13, 154.0], ["M9", 275.13, 157.0], ["M9", 281.61, 143.0], ["M9", 281.61, 146.0], ["M9", 281.61, 150.0], ["M9", 281.61, 154.0], ["M9", 281.61, 157.0], ["M9", 320.49, 143.0], ["M9", 320.49, 146.0], ["M9", 320.49, 150.0], ["M9", 320.49, 154.0], ["M9", 320.49, 157.0], ["M9", 326.97, 143.0], ["M9", 326.97, 146.0], ["M9", 326.97, 150.0], ["M9", 326.97, 154.0], ["M9", 326.97, 157.0], ["M9", 22.41, 193.0], ["M9", 22.41, 196.0], ["M9", 22.41, 200.0], ["M9", 22.41, 204.0], ["M9", 22.41, 207.0], ["M9", 28.89, 193.0], ["M9", 28.89, 196.0], ["M9", 28.89, 200.0], ["M9", 28.89, 204.0], ["M9", 28.89, 207.0], ["M9", 74.25, 193.0], ["M9", 74.25, 196.0], ["M9", 74.25, 200.0], ["M9", 74.25, 204.0], ["M9", 74.25, 207.0], ["M9", 80.73, 193.0], ["M9", 80.73, 196.0], ["M9", 80.73, 200.0], ["M9", 80.73, 204.0], ["M9", 80.73, 207.0], ["M9", 119.61, 193.0], ["M9", 119.61, 196.0], ["M9", 119.61, 200.0], ["M9", 119.61, 204.0], ["M9", 119.61, 207.0], ["M9", 126.09, 193.0], ["M9", 126.09, 196.0], ["M9", 126.09, 200.0], ["M9", 126.09, 204.0], ["M9", 126.09, 207.0], ["M9", 171.45, 193.0], ["M9", 171.45, 196.0], ["M9", 171.45, 200.0], ["M9", 171.45, 204.0], ["M9", 171.45, 207.0], ["M9", 177.93, 193.0], ["M9", 177.93, 196.0], ["M9", 177.93, 200.0], ["M9", 177.93, 204.0], ["M9", 177.93, 207.0], ["M9", 223.29, 193.0], ["M9", 223.29, 196.0], ["M9", 223.29, 200.0], ["M9", 223.29, 204.0], ["M9", 223.29, 207.0], ["M9", 229.77, 193.0], ["M9", 229.77, 196.0], ["M9", 229.77, 200.0], ["M9", 229.77, 204.0], ["M9", 229.77, 207.0], ["M9", 268.65, 193.0], ["M9", 268.65, 196.0], ["M9", 268.65, 200.0], ["M9", 268.65, 204.0], ["M9", 268.65, 207.0], ["M9", 275.13, 193.0], ["M9", 275.13, 196.0], ["M9", 275.13, 200.0], ["M9", 275.13, 204.0], ["M9", 275.13, 207.0], ["M9", 281.61, 193.0], ["M9", 281.61, 196.0], ["M9", 281.61, 200.0], ["M9", 281.61, 204.0], ["M9", 281.61, 207.0], ["M9", 320.49, 193.0], ["M9", 320.49, 196.0], ["M9", 320.49, 200.0], ["M9", 320.49, 204.0], ["M9", 320.49, 207.0], ["M9", 326.97, 193.0], ["M9", 326.97, 196.0], ["M9", 326.97, 200.0], ["M9", 326.97, 204.0], ["M9", 326.97, 207.0], ["M9", 22.41, 243.0], ["M9", 22.41, 246.0], ["M9", 22.41, 250.0], ["M9", 22.41, 254.0], ["M9", 22.41, 257.0], ["M9", 28.89, 243.0], ["M9", 28.89, 246.0], ["M9", 28.89, 250.0], ["M9", 28.89, 254.0], ["M9", 28.89, 257.0], ["M9", 74.25, 243.0], ["M9", 74.25, 246.0], ["M9", 74.25, 250.0], ["M9", 74.25, 254.0], ["M9", 74.25, 257.0], ["M9", 80.73, 243.0], ["M9", 80.73, 246.0], ["M9", 80.73, 250.0], ["M9", 80.73, 254.0], ["M9", 80.73, 257.0], ["M9", 119.61, 243.0], ["M9", 119.61, 246.0], ["M9", 119.61, 250.0], ["M9", 119.61, 254.0], ["M9", 119.61, 257.0], ["M9", 126.09, 243.0], ["M9", 126.09, 246.0], ["M9", 126.09, 250.0], ["M9", 126.09, 254.0], ["M9", 126.09, 257.0], ["M9", 171.45, 243.0], ["M9", 171.45, 246.0], ["M9", 171.45, 250.0], ["M9", 171.45, 254.0], ["M9", 171.45, 257.0], ["M9", 177.93, 243.0], ["M9", 177.93, 246.0], ["M9", 177.93, 250.0], ["M9", 177.93, 254.0], ["M9", 177.93, 257.0], ["M9", 223.29, 243.0], ["M9", 223.29, 246.0], ["M9", 223.29, 250.0], ["M9", 223.29, 254.0], ["M9", 223.29, 257.0], ["M9", 229.77, 243.0], ["M9", 229.77, 246.0], ["M9", 229.77, 250.0], ["M9", 229.77, 254.0], ["M9", 229.77, 257.0], ["M9", 268.65, 243.0], ["M9", 268.65, 246.0], ["M9", 268.65, 250.0], ["M9", 268.65, 254.0], ["M9", 268.65, 257.0], ["M9", 275.13, 243.0], ["M9", 275.13, 246.0], ["M9", 275.13, 250.0], ["M9", 275.13, 254.0], ["M9", 275.13, 257.0], ["M9", 281.61, 243.0], ["M9", 281.61, 246.0], ["M9", 281.61, 250.0], ["M9", 281.61, 254.0], ["M9", 281.61, 257.0], ["M9", 320.49, 243.0], ["M9", 320.49, 246.0], ["M9", 320.49, 250.0], ["M9", 320.49, 254.0], ["M9", 320.49, 257.0], ["M9", 326.97, 243.0], ["M9", 326.97, 246.0], ["M9", 326.97, 250.0], ["M9", 326.97, 254.0], ["M9", 326.97, 257.0]]
# end of the feed points
