# ============================================================================
# pampas_mie.toml
# Sign-off configuration of the base revision
# ============================================================================

include = "signoff/pampas_mie.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/pampas_mie/synth/pampas_mie.v"
def   = "build/pampas_mie/final.def"
gds   = "build/pampas_mie/final.gds"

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
          "u_ring_node.ctrl_enable_q", "u_ring_node.ctrl_clear_q"]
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
sources.VDD = [["M9", 17.55, 25.0], ["M9", 82.35, 25.0], ["M9", 125.55, 25.0], ["M9", 168.75, 25.0], ["M9", 233.55, 25.0], ["M9", 276.75, 25.0], ["M9", 319.95, 25.0], ["M9", 17.55, 75.0], ["M9", 82.35, 75.0], ["M9", 125.55, 75.0], ["M9", 168.75, 75.0], ["M9", 233.55, 75.0], ["M9", 276.75, 75.0], ["M9", 319.95, 75.0], ["M9", 17.55, 125.0], ["M9", 82.35, 125.0], ["M9", 125.55, 125.0], ["M9", 168.75, 125.0], ["M9", 233.55, 125.0], ["M9", 276.75, 125.0], ["M9", 319.95, 125.0], ["M9", 17.55, 175.0], ["M9", 82.35, 175.0], ["M9", 125.55, 175.0], ["M9", 168.75, 175.0], ["M9", 233.55, 175.0], ["M9", 276.75, 175.0], ["M9", 319.95, 175.0], ["M9", 17.55, 225.0], ["M9", 82.35, 225.0], ["M9", 125.55, 225.0], ["M9", 168.75, 225.0], ["M9", 233.55, 225.0], ["M9", 276.75, 225.0], ["M9", 319.95, 225.0]]
sources.VSS = [["M9", 28.35, 25.0], ["M9", 71.55, 25.0], ["M9", 114.75, 25.0], ["M9", 179.55, 25.0], ["M9", 222.75, 25.0], ["M9", 265.95, 25.0], ["M9", 330.75, 25.0], ["M9", 28.35, 75.0], ["M9", 71.55, 75.0], ["M9", 114.75, 75.0], ["M9", 179.55, 75.0], ["M9", 222.75, 75.0], ["M9", 265.95, 75.0], ["M9", 330.75, 75.0], ["M9", 28.35, 125.0], ["M9", 71.55, 125.0], ["M9", 114.75, 125.0], ["M9", 179.55, 125.0], ["M9", 222.75, 125.0], ["M9", 265.95, 125.0], ["M9", 330.75, 125.0], ["M9", 28.35, 175.0], ["M9", 71.55, 175.0], ["M9", 114.75, 175.0], ["M9", 179.55, 175.0], ["M9", 222.75, 175.0], ["M9", 265.95, 175.0], ["M9", 330.75, 175.0], ["M9", 28.35, 225.0], ["M9", 71.55, 225.0], ["M9", 114.75, 225.0], ["M9", 179.55, 225.0], ["M9", 222.75, 225.0], ["M9", 265.95, 225.0], ["M9", 330.75, 225.0]]
# end of the feed points
