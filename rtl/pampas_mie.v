// ============================================================================
// pampas_mie.v
// Memory integrity engine top level
// ============================================================================

module pampas_mie #(
    parameter MAC_LANES = 4
) (
    // Core clock and reset
    input  wire         clk,
    input  wire         rst_n,

    // West request channel
    input  wire         w_req_valid,
    output wire         w_req_ready,
    input  wire         w_req_write,
    input  wire [39:0]  w_req_addr,
    input  wire [7:0]   w_req_tag,
    input  wire [511:0] w_req_data,

    // West response channel
    output wire         w_rsp_valid,
    output wire [7:0]   w_rsp_tag,
    output wire [511:0] w_rsp_data,
    output wire         w_rsp_fail,

    // East AXI4 write address
    output wire [7:0]   m_axi_awid,
    output wire [39:0]  m_axi_awaddr,
    output wire [7:0]   m_axi_awlen,
    output wire [2:0]   m_axi_awsize,
    output wire [1:0]   m_axi_awburst,
    output wire         m_axi_awlock,
    output wire [3:0]   m_axi_awcache,
    output wire [2:0]   m_axi_awprot,
    output wire [3:0]   m_axi_awqos,
    output wire         m_axi_awvalid,
    input  wire         m_axi_awready,

    // East AXI4 write data
    output wire [511:0] m_axi_wdata,
    output wire [63:0]  m_axi_wstrb,
    output wire         m_axi_wlast,
    output wire         m_axi_wvalid,
    input  wire         m_axi_wready,

    // East AXI4 write response
    input  wire [7:0]   m_axi_bid,
    input  wire [1:0]   m_axi_bresp,
    input  wire         m_axi_bvalid,
    output wire         m_axi_bready,

    // East AXI4 read address
    output wire [7:0]   m_axi_arid,
    output wire [39:0]  m_axi_araddr,
    output wire [7:0]   m_axi_arlen,
    output wire [2:0]   m_axi_arsize,
    output wire [1:0]   m_axi_arburst,
    output wire         m_axi_arlock,
    output wire [3:0]   m_axi_arcache,
    output wire [2:0]   m_axi_arprot,
    output wire [3:0]   m_axi_arqos,
    output wire         m_axi_arvalid,
    input  wire         m_axi_arready,

    // East AXI4 read data
    input  wire [7:0]   m_axi_rid,
    input  wire [511:0] m_axi_rdata,
    input  wire [1:0]   m_axi_rresp,
    input  wire         m_axi_rlast,
    input  wire         m_axi_rvalid,
    output wire         m_axi_rready,

    // North register ring
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         ring_in_valid,
    input  wire [47:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [47:0]  ring_out_data,
    input  wire [5:0]   ring_node_id,

    // South scan
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

endmodule
