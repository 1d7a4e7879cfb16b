// ============================================================================
// mie_tb.sv
// PAMPAS-MIE system testbench
// ============================================================================

module mie_tb #(parameter int MAC_LANES = 4);
  import mie_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Ring registers
  // ==========================================================================

  localparam bit [7:0] REG_VERSION = 8'h00;
  localparam bit [7:0] REG_CTRL    = 8'h01;
  localparam bit [7:0] REG_LOAD    = 8'h02;
  localparam bit [7:0] REG_STATUS  = 8'h03;
  localparam bit [7:0] REG_KEY     = 8'h08;
  localparam bit [7:0] REG_HPOW    = 8'h10;
  localparam bit [7:0] REG_REGION  = 8'h20;
  localparam bit [7:0] REG_META    = 8'h22;
  localparam bit [7:0] REG_DEPTH   = 8'h24;
  localparam bit [7:0] REG_LMIN    = 8'h25;

  localparam int ST_ENABLED       = 0;
  localparam int ST_KEY_LOADED    = 1;
  localparam int ST_DRAINED       = 2;
  localparam int ST_SWEEP_BUSY    = 3;
  localparam int ST_TRANSFER_BUSY = 4;
  localparam int ST_STATUS_FRESH  = 5;
  localparam int ST_RING_REFUSED  = 6;
  localparam int ST_TREE_ERROR    = 8;
  localparam int ST_WRITE_DROPPED = 9;
  localparam int ST_RANGE_ERROR   = 10;
  localparam int ST_AXI_ERROR     = 11;
  localparam int ST_LOAD_REJECTED = 12;

  localparam bit [31:0] STICKY_MASK = 32'h0000_1F00;
  localparam bit [31:0] VERSION     = 32'h4D49_4501;

  localparam int MODE_PASS  = 0;
  localparam int MODE_FAIL  = 1;
  localparam int MODE_MAYBE = 2;

  // ==========================================================================
  // Run options
  // ==========================================================================

  string test_name    = "workload";
  int    seed         = 1;
  int    depth_option = 0;
  int    request_count = 0;
  real   period_ns    = 0.833;
  int    ring_phase_ps = 0;
  bit [5:0] node_id   = 6'h15;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n    = 1'b0;

  initial begin
    int high_ps;
    int low_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.833;
    high_ps = int'(period_ns * 500.0);
    low_ps  = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(real'(low_ps) / 1000.0) clk = 1'b1;
      #(real'(high_ps) / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    ring_phase_ps = 137 + (seed * 1931) % 4700;
    #(real'(ring_phase_ps) / 1000.0);
    forever begin
      ring_clk = 1'b1;
      #2.5 ring_clk = 1'b0;
      #2.5;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         w_req_valid = 1'b0;
  logic         w_req_ready;
  logic         w_req_write = 1'b0;
  logic [39:0]  w_req_addr  = '0;
  logic [7:0]   w_req_tag   = '0;
  logic [511:0] w_req_data  = '0;
  logic         w_rsp_valid;
  logic [7:0]   w_rsp_tag;
  logic [511:0] w_rsp_data;
  logic         w_rsp_fail;

  logic [7:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awlock;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic [3:0]   m_axi_awqos;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [511:0] m_axi_wdata;
  logic [63:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [7:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [7:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arlock;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic [3:0]   m_axi_arqos;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [7:0]   m_axi_rid;
  logic [511:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [15:0]  scan_out;

  pampas_mie dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .w_req_valid    (w_req_valid),
    .w_req_ready    (w_req_ready),
    .w_req_write    (w_req_write),
    .w_req_addr     (w_req_addr),
    .w_req_tag      (w_req_tag),
    .w_req_data     (w_req_data),
    .w_rsp_valid    (w_rsp_valid),
    .w_rsp_tag      (w_rsp_tag),
    .w_rsp_data     (w_rsp_data),
    .w_rsp_fail     (w_rsp_fail),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awlock   (m_axi_awlock),
    .m_axi_awcache  (m_axi_awcache),
    .m_axi_awprot   (m_axi_awprot),
    .m_axi_awqos    (m_axi_awqos),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arlock   (m_axi_arlock),
    .m_axi_arcache  (m_axi_arcache),
    .m_axi_arprot   (m_axi_arprot),
    .m_axi_arqos    (m_axi_arqos),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (node_id),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  mie_axi_memory u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awlock  (m_axi_awlock),
    .awcache (m_axi_awcache),
    .awprot  (m_axi_awprot),
    .awqos   (m_axi_awqos),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arlock  (m_axi_arlock),
    .arcache (m_axi_arcache),
    .arprot  (m_axi_arprot),
    .arqos   (m_axi_arqos),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  mie_ring_driver u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .node_id        (node_id)
  );

  mie_scoreboard u_scoreboard (
    .clk         (clk),
    .rst_n       (rst_n),
    .w_req_valid (w_req_valid),
    .w_req_ready (w_req_ready),
    .w_req_write (w_req_write),
    .w_req_addr  (w_req_addr),
    .w_req_tag   (w_req_tag),
    .w_req_data  (w_req_data),
    .w_rsp_valid (w_rsp_valid),
    .w_rsp_tag   (w_rsp_tag),
    .w_rsp_data  (w_rsp_data),
    .w_rsp_fail  (w_rsp_fail),
    .awvalid     (m_axi_awvalid),
    .awready     (m_axi_awready),
    .awaddr      (m_axi_awaddr),
    .wvalid      (m_axi_wvalid),
    .wready      (m_axi_wready),
    .wdata       (m_axi_wdata),
    .bvalid      (m_axi_bvalid),
    .bready      (m_axi_bready),
    .arvalid     (m_axi_arvalid),
    .arready     (m_axi_arready),
    .araddr      (m_axi_araddr),
    .arid        (m_axi_arid),
    .rvalid      (m_axi_rvalid),
    .rready      (m_axi_rready),
    .rid         (m_axi_rid)
  );

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  longint unsigned cycle_limit   = 400000;
  int              stall_limit   = 20000;
  int              stall_cycles  = 0;
  int              last_progress = 0;

  always @(posedge clk) begin
    int progress;
    core_cycle <= core_cycle + 1;
    progress = u_scoreboard.responses + u_scoreboard.accepted_reads + u_scoreboard.accepted_writes
               + u_memory.committed_count + u_ring.frames_out;
    if (progress != last_progress || (requests.size() == 0 && !w_req_valid
                                      && u_scoreboard.outstanding.num() == 0))
      stall_cycles <= 0;
    else
      stall_cycles <= stall_cycles + 1;
    last_progress <= progress;
    if (stall_cycles > stall_limit) begin
      $display("ERROR watchdog cycle %0d: no progress for %0d cycles, %0d requests queued, %0d reads outstanding",
               core_cycle, stall_limit, requests.size(), u_scoreboard.outstanding.num());
      $display("BENCH FAIL");
      $finish;
    end
    if (core_cycle > cycle_limit) begin
      $display("ERROR watchdog cycle %0d: run longer than %0d cycles", core_cycle, cycle_limit);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Request driver
  // ==========================================================================

  typedef struct {
    bit        write;
    bit [39:0] address;
    line_t     data;
    int        gap;
  } request_t;

  request_t requests [$];
  bit        driver_flush  = 1'b0;
  int        next_tag      = 0;
  bit [31:0] driver_stream = 32'h1;

  function automatic int free_tag(bit [7:0] taken, bit taken_valid);
    for (int k = 0; k < 256; k++) begin
      int tag;
      tag = (next_tag + k) % 256;
      if (u_scoreboard.outstanding.exists(8'(tag)))
        continue;
      if (taken_valid && 8'(tag) == taken)
        continue;
      next_tag = (tag + 1) % 256;
      return tag;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    bit busy;
    bit accepted;
    accepted = w_req_valid && w_req_ready;
    busy     = w_req_valid && !accepted;
    if (driver_flush) begin
      requests.delete();
      driver_flush = 1'b0;
    end
    if (!busy) begin
      bit presented;
      presented = 1'b0;
      if (requests.size() > 0) begin
        if (requests[0].gap > 0) begin
          requests[0].gap--;
        end else begin
          int tag;
          tag = requests[0].write ? int'(stream_range(driver_stream, 255)) : free_tag(w_req_tag, accepted && !w_req_write);
          if (tag >= 0) begin
            request_t item;
            item = requests.pop_front();
            w_req_valid <= 1'b1;
            w_req_write <= item.write;
            w_req_addr  <= item.address;
            w_req_tag   <= 8'(tag);
            w_req_data  <= item.data;
            presented   = 1'b1;
          end
        end
      end
      if (!presented) begin
        w_req_valid <= 1'b0;
        w_req_write <= 1'(stream_range(driver_stream, 1));
        w_req_addr  <= 40'(stream_wide(driver_stream));
        w_req_tag   <= 8'(stream_next(driver_stream));
        w_req_data  <= stream_line(driver_stream);
      end
    end
  end

  // ==========================================================================
  // Transfer times
  // ==========================================================================

  localparam int LOG_ACCEPT   = 0;
  localparam int LOG_AR_START = 1;
  localparam int LOG_AW_START = 2;
  localparam int LOG_B        = 3;

  typedef struct {
    longint unsigned cycle;
    int              kind;
    bit [33:0]       line;
  } transfer_t;

  transfer_t transfers [$];
  bit [33:0] b_pending [$];
  bit        ar_held = 1'b0;
  bit        aw_held = 1'b0;

  // Write acceptances, first cycles of AR and AW, and Bs, by line address
  always @(posedge clk) begin
    if (!rst_n) begin
      b_pending.delete();
      ar_held = 1'b0;
      aw_held = 1'b0;
    end else begin
      if (w_req_valid && w_req_ready && w_req_write)
        transfers.push_back('{core_cycle, LOG_ACCEPT, w_req_addr[39:6]});
      if (m_axi_arvalid && !ar_held)
        transfers.push_back('{core_cycle, LOG_AR_START, m_axi_araddr[39:6]});
      if (m_axi_awvalid && !aw_held)
        transfers.push_back('{core_cycle, LOG_AW_START, m_axi_awaddr[39:6]});
      if (m_axi_bvalid && m_axi_bready && b_pending.size() > 0)
        transfers.push_back('{core_cycle, LOG_B, b_pending.pop_front()});
      if (m_axi_awvalid && m_axi_awready)
        b_pending.push_back(m_axi_awaddr[39:6]);
      ar_held = m_axi_arvalid && !m_axi_arready;
      aw_held = m_axi_awvalid && !m_axi_awready;
    end
  end

  // First cycle of an event of a line at or after since, -1 if none
  function automatic longint transfer_time(int kind, bit [33:0] line, longint unsigned since);
    longint found;
    found = -1;
    for (int i = transfers.size() - 1; i >= 0 && transfers[i].cycle >= since; i--)
      if (transfers[i].kind == kind && transfers[i].line == line)
        found = longint'(transfers[i].cycle);
    return found;
  endfunction

  // ==========================================================================
  // Session state
  // ==========================================================================

  bit [127:0] session_key    = '0;
  bit [63:0]  session_hash   = '0;
  bit [33:0]  region_base    = '0;
  bit [33:0]  meta_base      = '0;
  int         session_depth  = 1;
  int         session_lmin   = 0;
  bit [33:0]  region_lines   = 34'd2048;
  bit [31:0]  sticky_expected = '0;

  // The test thread's stream
  bit [31:0] test_stream = 32'h1;

  function automatic bit [31:0] random_word();
    return stream_next(test_stream);
  endfunction

  function automatic int unsigned random_upto(int unsigned high);
    return stream_range(test_stream, high);
  endfunction

  function automatic bit [63:0] random_wide();
    return stream_wide(test_stream);
  endfunction

  function automatic line_t random_data();
    return stream_line(test_stream);
  endfunction

  function automatic bit [39:0] line_address(bit [33:0] line);
    bit [33:0] absolute;
    absolute = region_base + line;
    return {absolute, 6'(random_word())};
  endfunction

  function automatic bit [33:0] meta_address(int level, bit [33:0] index);
    return u_scoreboard.meta_line(level, index);
  endfunction

  function automatic bit [33:0] data_address(bit [33:0] line);
    return region_base + line;
  endfunction

  // ==========================================================================
  // Request tasks
  // ==========================================================================

  task automatic write_line(bit [33:0] line, line_t data, int gap = 0);
    requests.push_back('{1'b1, line_address(line), data, gap});
  endtask

  task automatic write_random(bit [33:0] line, int gap = 0);
    write_line(line, random_data(), gap);
  endtask

  task automatic read_line(bit [33:0] line, int gap = 0);
    requests.push_back('{1'b0, line_address(line), random_data(), gap});
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_requests();
    while (requests.size() > 0 || w_req_valid)
      @(posedge clk);
  endtask

  task automatic wait_reads();
    wait_requests();
    while (u_scoreboard.outstanding.num() > 0)
      @(posedge clk);
  endtask

  // No reads outstanding and no memory traffic for a while
  task automatic wait_quiet(int quiet = 120);
    int calm;
    wait_reads();
    calm = 0;
    while (calm < quiet) begin
      @(posedge clk);
      if (u_memory.pending() == 0 && !m_axi_arvalid && !m_axi_awvalid && !m_axi_wvalid
          && u_scoreboard.outstanding.num() == 0)
        calm++;
      else
        calm = 0;
    end
  endtask

  // Walks over zero nodes and the pad of a write pass with the memory idle,
  // so a write has surely left the engine only after a longer quiet spell
  task automatic settle();
    wait_quiet(250);
  endtask

  function automatic void set_mode(bit [33:0] line, int mode);
    u_scoreboard.line_mode[line] = mode;
  endfunction

  function automatic void set_group_mode(bit [33:0] group, int mode);
    for (int i = 0; i < 8; i++)
      set_mode({group[30:0], 3'(i)}, mode);
  endfunction

  // ==========================================================================
  // Ring tasks
  // ==========================================================================

  task automatic reg_write(bit [7:0] address, bit [31:0] data);
    u_ring.write_register(address, data);
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] data);
    u_ring.read_register(address, data);
  endtask

  task automatic read_status(output bit [31:0] status);
    u_ring.read_register(REG_STATUS, status);
  endtask

  task automatic wait_status(bit [31:0] mask, bit [31:0] value, int limit, string what);
    bit [31:0] status;
    int        polls;
    polls = 0;
    read_status(status);
    while ((status & mask) != value) begin
      polls++;
      if (polls > limit) begin
        report_error("bench", $sformatf("STATUS %h never showed %s", status, what));
        return;
      end
      u_ring.wait_edges(2);
      read_status(status);
    end
  endtask

  task automatic wait_transfer_idle();
    wait_status(32'h1 << ST_TRANSFER_BUSY, 32'h0, 400, "transfer idle");
  endtask

  // Readable configuration registers used to catch a spurious write; KEY and
  // HPOW read as 0.
  function automatic bit [7:0] kept_register(int i);
    case (i)
      0: return REG_REGION;
      1: return REG_META;
      2: return REG_REGION + 8'd1;
      default: return REG_META + 8'd1;
    endcase
  endfunction

  function automatic bit [31:0] kept_mask(int i);
    return (i < 2) ? 32'hFFFF_FFFF : 32'h3;
  endfunction

  task automatic write_config(bit [127:0] key, bit [63:0] hash_key, bit [33:0] region,
                              bit [33:0] meta, int depth, int lmin);
    hpow_t     powers;
    bit [7:0]  addresses [$];
    bit [31:0] values [$];
    powers = hash_powers(hash_key);
    for (int i = 0; i < 4; i++) begin
      addresses.push_back(REG_KEY + 8'(i));
      values.push_back(key[32 * i +: 32]);
    end
    for (int j = 0; j < 8; j++) begin
      addresses.push_back(REG_HPOW + 8'(2 * j));
      values.push_back(powers[j][31:0]);
      addresses.push_back(REG_HPOW + 8'(2 * j + 1));
      values.push_back(powers[j][63:32]);
    end
    addresses.push_back(REG_REGION);
    values.push_back(region[31:0]);
    addresses.push_back(REG_REGION + 8'd1);
    values.push_back({30'd0, region[33:32]});
    addresses.push_back(REG_META);
    values.push_back(meta[31:0]);
    addresses.push_back(REG_META + 8'd1);
    values.push_back({30'd0, meta[33:32]});
    addresses.push_back(REG_DEPTH);
    values.push_back(32'(depth));
    addresses.push_back(REG_LMIN);
    values.push_back(32'(lmin));
    u_ring.write_registers(addresses, values);
  endtask

  function automatic void pick_config(int depth, int lmin);
    session_key[127:64] = random_wide();
    session_key[63:0]   = random_wide();
    session_hash        = random_wide();
    region_base         = 34'(random_wide());
    meta_base           = region_base + (34'd1 << 29) + 34'(random_upto(1 << 20));
    session_depth       = depth;
    session_lmin        = lmin;
  endfunction

  // The scoreboard opens its session when the load is sent
  function automatic void open_session();
    int depth;
    int lmin;
    depth = (session_depth < 1) ? 1 : session_depth;
    lmin  = (session_lmin > 48) ? 48 : session_lmin;
    region_lines = 34'd256 << (3 * depth);
    u_scoreboard.start_session(session_key, session_hash, region_base, meta_base, depth);
    u_memory.lmin = lmin;
    sticky_expected = '0;
  endfunction

  task automatic send_load();
    u_scoreboard.bready_required = 1'b0;
    u_scoreboard.ready_forbidden = 1'b1;
    open_session();
    reg_write(REG_LOAD, 32'h1);
  endtask

  task automatic wait_loaded();
    wait_transfer_idle();
    u_ring.wait_edges(12);
    wait_status((32'h1 << ST_KEY_LOADED) | (32'h1 << ST_SWEEP_BUSY) | (32'h1 << ST_TRANSFER_BUSY),
                32'h1 << ST_KEY_LOADED, 400, "key loaded and sweep done");
  endtask

  task automatic enable_engine();
    u_scoreboard.ready_forbidden = 1'b0;
    reg_write(REG_CTRL, 32'h1);
    wait_transfer_idle();
    wait_status(32'h1 << ST_ENABLED, 32'h1 << ST_ENABLED, 100, "enabled");
    u_scoreboard.bready_required = 1'b1;
  endtask

  task automatic disable_engine();
    wait_transfer_idle();
    reg_write(REG_CTRL, 32'h0);
    wait_transfer_idle();
    wait_status((32'h1 << ST_ENABLED) | (32'h1 << ST_DRAINED), 32'h1 << ST_DRAINED, 400,
                "disabled and drained");
  endtask

  // Load a new random configuration and enable, from a disabled engine
  task automatic start_session(int depth, int lmin);
    pick_config(depth, lmin);
    wait_transfer_idle();
    write_config(session_key, session_hash, region_base, meta_base, session_depth, session_lmin);
    send_load();
    wait_loaded();
    enable_engine();
  endtask

  task automatic check_sticky(bit [31:0] expected, string when,
                             bit [31:0] mask = STICKY_MASK);
    bit [31:0] status;
    u_ring.wait_edges(14);
    read_status(status);
    if ((status & mask) != (expected & mask))
      report_error("bench", $sformatf("sticky bits %h %s, expected %h", status & mask, when,
                                      expected & mask));
  endtask

  task automatic clear_sticky();
    wait_transfer_idle();
    reg_write(REG_CTRL, 32'h0000_1F01);
    wait_transfer_idle();
    sticky_expected = '0;
    u_scoreboard.expect_range_error = 1'b0;
  endtask

  function automatic bit [31:0] expected_sticky();
    return sticky_expected | (u_scoreboard.expect_range_error ? 32'h1 << ST_RANGE_ERROR : 32'h0);
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Ready is forbidden by a nonblocking write, as rst_n falls. A blocking one
  // let the scoreboard see the running engine's ready at the reset's own edge.
  task automatic core_reset(int cycles);
    @(posedge clk);
    rst_n <= 1'b0;
    driver_flush = 1'b1;
    u_scoreboard.ready_forbidden <= 1'b1;
    u_scoreboard.bready_required = 1'b0;
    repeat (cycles) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  // ==========================================================================
  // Metadata tasks
  // ==========================================================================

  function automatic bit [33:0] group_line(bit [33:0] group, int slot);
    return {group[30:0], 3'(slot)};
  endfunction

  function automatic bit [33:0] wrap_group(longint group);
    return 34'(group % longint'({30'd0, region_lines} >> 3));
  endfunction

  // Write into the touch groups until every target line was written back
  task automatic evict(bit [33:0] targets [$], bit [33:0] touch [$], longint unsigned since,
                       string what);
    int index;
    index = 0;
    while (1) begin
      bit done;
      // walks of zero nodes run with the memory idle, so the last look waits longer
      wait_quiet((index >= touch.size()) ? 400 : 60);
      done = 1'b1;
      foreach (targets[i])
        if (u_memory.count_aw(targets[i], since) == 0 || u_memory.uncommitted(targets[i]) > 0)
          done = 1'b0;
      if (done)
        return;
      if (index >= touch.size()) begin
        report_error("bench", $sformatf("could not force the eviction of %s", what));
        return;
      end
      for (int k = 0; k < 2 && index < touch.size(); k++) begin
        write_random(group_line(touch[index], random_upto(7)));
        index++;
      end
    end
  endtask

  function automatic void same_set_groups(bit [33:0] group, int count, int step,
                                          ref bit [33:0] touch [$]);
    touch.delete();
    for (int j = 1; j <= count; j++)
      touch.push_back(wrap_group(longint'(group) + longint'(step) * j));
  endfunction

  task automatic evict_group(bit [33:0] group);
    bit [33:0] targets [$];
    bit [33:0] touch [$];
    targets.push_back(meta_address(7, group));
    targets.push_back(meta_address(0, group));
    same_set_groups(group, 24, 128, touch);
    evict(targets, touch, core_cycle, $sformatf("group %0d", group));
  endtask

  // The parent is written back by the leaf eviction or by later pressure on its set
  task automatic evict_parent(bit [33:0] group);
    bit [33:0]       parent;
    bit [33:0]       targets [$];
    bit [33:0]       touch [$];
    longint unsigned since;
    parent = group >> 3;
    since  = core_cycle;
    evict_group(group);
    targets.push_back(meta_address(1, parent));
    for (int j = 1; j <= 15; j++)
      touch.push_back(wrap_group((longint'(parent) + 128 * longint'(j)) * 8 + longint'(j) % 8));
    evict(targets, touch, since, $sformatf("node (1, %0d)", parent));
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  task automatic random_traffic(int count, bit [33:0] lines [$], int write_percent, int max_gap);
    for (int i = 0; i < count; i++) begin
      bit [33:0] line;
      int        gap;
      line = lines[random_upto(lines.size() - 1)];
      gap  = (random_upto(99) < 70) ? 0 : int'(random_upto(max_gap));
      if (random_upto(99) < write_percent)
        write_random(line, gap);
      else
        read_line(line, gap);
    end
  endtask

  // Read every line written in this session and compare memory
  task automatic read_back_all();
    bit [33:0] lines [$];
    foreach (u_scoreboard.shadow[line])
      lines.push_back(line);
    foreach (lines[i])
      read_line(lines[i]);
    wait_quiet();
  endtask

  task automatic check_memory_image();
    int checked;
    checked = 0;
    foreach (u_scoreboard.shadow[line]) begin
      if (u_scoreboard.line_mode_of(line) != MODE_PASS)
        continue;
      checked++;
      if (u_memory.peek(data_address(line)) != u_scoreboard.shadow[line])
        report_error("bench", $sformatf("memory holds %h for line %0d, last write was %h",
                                        u_memory.peek(data_address(line)), line,
                                        u_scoreboard.shadow[line]));
    end
    $display("memory image: %0d lines checked", checked);
  endtask

  task automatic configure_memory(int latency_min, int latency_max, int b_min, int b_max,
                                  int ready, bit reorder);
    u_memory.read_latency_min = latency_min;
    u_memory.read_latency_max = latency_max;
    u_memory.b_latency_min    = b_min;
    u_memory.b_latency_max    = b_max;
    u_memory.ready_percent    = ready;
    u_memory.reorder          = reorder;
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  real lines_per_kcycle = 0.0;
  bit  workload_figures = 1'b0;

  function automatic real window_rate(longint unsigned times [$], int base, int first, int last);
    if (times.size() < base + last + 1)
      return 0.0;
    return real'(last - first) * 1000.0 / real'(times[base + last] - times[base + first]);
  endfunction

  // ==========================================================================
  // workload
  // ==========================================================================

  task automatic test_workload();
    bit [33:0] base;
    int        lines;
    int        passes;
    int        base_count;
    real       write_rate;
    real       read_rate;
    real       mixed_rate;
    lines  = 256;
    passes = 2;
    configure_memory(30, 30, 40, 40, 100, 1'b1);
    start_session(3, 0);
    base = 34'(random_upto(1000)) * 8;

    // warm-up pass fills the metadata
    for (int i = 0; i < lines; i++)
      write_random(base + 34'(i));
    wait_quiet();

    base_count = u_scoreboard.write_out_times.size();
    for (int p = 0; p < passes; p++)
      for (int i = 0; i < lines; i++)
        write_random(base + 34'(i));
    wait_quiet();
    write_rate = window_rate(u_scoreboard.write_out_times, base_count, 64, lines * passes - 64);

    base_count = u_scoreboard.response_times.size();
    for (int p = 0; p < passes; p++)
      for (int i = 0; i < lines; i++)
        read_line(base + 34'(i));
    wait_quiet();
    read_rate = window_rate(u_scoreboard.response_times, base_count, 64, lines * passes - 64);

    check_memory_image();
    check_sticky(expected_sticky(), "after the workload");

    mixed_pass(mixed_rate);
    $display("write pass %0.1f lines per 1000 cycles, read pass %0.1f, mixed pass %0.1f", write_rate,
             read_rate, mixed_rate);
    lines_per_kcycle = (write_rate < read_rate) ? write_rate : read_rate;
    lines_per_kcycle = (mixed_rate < lines_per_kcycle) ? mixed_rate : lines_per_kcycle;
    workload_figures = 1'b1;
    if (mixed_rate < 490.0)
      report_error("bench", $sformatf("mixed pass %0.1f lines per 1000 cycles, the goal is 490 or more",
                                      mixed_rate));
  endtask

  // Reads of the even and writes of the odd lines of one sequence, after a
  // warm-up pass, with L_min 44 kept exactly and the memory always ready.
  // The lines start at block 62 of bits 11:6, so the sequence crosses 63 to
  // 0. Requests are counted for 4000 cycles from the 1500th, and the rest
  // are dropped.
  task automatic mixed_pass(output real rate);
    bit [33:0] base;
    int        lines;
    int        counted;
    lines = 256;
    disable_engine();
    configure_memory(44, 44, 1, 1, 100, 1'b0);
    start_session(3, 44);
    base = ((34'd3968 - region_base) & 34'hFFF) + 34'd16384;

    for (int i = 0; i < lines; i++)
      write_random(base + 34'(i));
    wait_quiet();

    for (int i = 0; i < 6000; i++) begin
      if (i % 2 == 0)
        read_line(base + 34'(i % lines));
      else
        write_random(base + 34'(i % lines));
    end
    wait_cycles(1500);
    counted = u_scoreboard.accepted_reads + u_scoreboard.accepted_writes;
    wait_cycles(4000);
    counted = u_scoreboard.accepted_reads + u_scoreboard.accepted_writes - counted;
    if (requests.size() == 0)
      report_error("bench", "the mixed pass ran out of requests before the end of its count");
    rate = real'(counted) * 1000.0 / 4000.0;
    driver_flush = 1'b1;
    wait_quiet();
    check_memory_image();
    check_sticky(expected_sticky(), "after the mixed pass");
  endtask

  // ==========================================================================
  // lanes
  // ==========================================================================

  // Lines per 1000 cycles over 3000 back-to-back requests to lines 0 to
  // lines - 1 in turn, between the 64th and the 2936th
  task automatic lanes_pass(int lines, bit write, string what);
    int  count;
    int  base_count;
    real bound;
    real rate;
    count = 3000;
    bound = 0.98 * 125.0 * real'(MAC_LANES);
    base_count = write ? u_scoreboard.write_out_times.size() : u_scoreboard.response_times.size();
    for (int i = 0; i < count; i++)
      if (write)
        write_random(34'(i % lines));
      else
        read_line(34'(i % lines));
    wait_quiet();
    rate = write ? window_rate(u_scoreboard.write_out_times, base_count, 64, count - 64) :
                   window_rate(u_scoreboard.response_times, base_count, 64, count - 64);
    $display("lanes %0d: %s %0.1f lines per 1000 cycles, bound %0.1f", MAC_LANES, what, rate, bound);
    if (rate < bound)
      report_error("bench", $sformatf("%s at %0.1f lines per 1000 cycles, below %0.1f", what, rate,
                                      bound));
  endtask

  // A loop of 3000 requests over the 64 lines from line offset on, reads and
  // writes alternating, the reads first or the writes first, so it wraps from
  // the last group of the range to the first every 64 lines. Requests are timed from the 192nd
  // to the 2752nd taken, 40 wraps, and the cycles beyond one per line are
  // given per wrap. The figures bound nothing, and the wraps run below
  // measures the stall at a wrap over every start and end of a range.
  task automatic lanes_mix_pass(int offset, bit reads_first);
    int              start;
    longint unsigned first;
    longint unsigned last;
    real             rate;
    start = u_scoreboard.accepted_reads + u_scoreboard.accepted_writes;
    for (int i = 0; i < 3000; i++)
      if ((i % 2 == 0) == reads_first)
        read_line(34'(offset + i % 64));
      else
        write_random(34'(offset + i % 64));
    while (u_scoreboard.accepted_reads + u_scoreboard.accepted_writes < start + 192)
      @(posedge clk);
    first = core_cycle;
    while (u_scoreboard.accepted_reads + u_scoreboard.accepted_writes < start + 2752)
      @(posedge clk);
    last = core_cycle;
    wait_quiet();
    rate = 2560.0 * 1000.0 / real'(last - first);
    $display("lanes %0d: mixed loop of 64 lines from line %0d, %s first, %0.1f lines per 1000 cycles, %0.2f cycles lost per wrap",
             MAC_LANES, offset, reads_first ? "reads" : "writes", rate, real'(last - first - 2560) / 40.0);
  endtask

  task automatic test_lanes();
    configure_memory(40, 40, 40, 40, 100, 1'b0);
    start_session(1, 40);

    // lines 0 to 127 once, so that their 16 groups are cached
    for (int i = 0; i < 128; i++)
      write_random(34'(i));
    wait_quiet();

    lanes_pass(128, 1'b1, "writes of 16 groups");
    lanes_pass(128, 1'b0, "reads of 16 groups");
    lanes_pass(8, 1'b0, "reads of one group");
    lanes_pass(8, 1'b1, "writes of one group");
    for (int offset = 0; offset < 8; offset++) begin
      lanes_mix_pass(offset, 1'b1);
      lanes_mix_pass(offset, 1'b0);
    end
    check_memory_image();
    check_sticky(expected_sticky(), "after the lanes run");

    lanes_write_queue();
    lanes_mac_burst();
  endtask

  // Writes waiting for AW and W: up to a full write buffer holds pads, and
  // each W must carry its own write's data, in acceptance order per line.
  // 24 groups are written once and drained, then AWREADY and WREADY are held
  // low while 300 writes to random lines of them are presented, and raised
  // 3000 cycles later.
  task automatic lanes_write_queue();
    bit [33:0] base;
    int        accepted;
    base = 34'(random_upto(int'(region_lines >> 3) - 25));
    for (int g = 0; g < 24; g++)
      write_group(base + 34'(g));
    wait_quiet();

    u_memory.write_hold = 1'b1;
    accepted = u_scoreboard.accepted_writes;
    for (int k = 0; k < 300; k++)
      write_random(group_line(base + 34'(random_upto(23)), random_upto(7)));
    wait_cycles(3000);
    accepted = u_scoreboard.accepted_writes - accepted;
    u_memory.write_hold = 1'b0;
    wait_quiet();
    $display("lanes %0d: %0d writes taken while AW and W were held", MAC_LANES, accepted);
    if (MAC_LANES == 8 && accepted <= 64)
      report_error("bench", $sformatf("only %0d writes taken while AW and W were held, more than 64 expected",
                                      accepted));
    for (int g = 0; g < 24; g++)
      read_group(base + 34'(g));
    wait_quiet();
    check_memory_image();
    check_sticky(expected_sticky(), "after the held write queue");
  endtask

  // Data MACs of consecutive writes to different MAC lines: 120 writes wait
  // with AWREADY and WREADY low, write i to a line of group g0 + (k0 + i)
  // mod 32, and are then hashed back to back once the ports are raised,
  // twice over. Every write must be issued and merged, and every line read
  // back.
  task automatic lanes_mac_burst();
    bit [33:0] base;
    int        start;
    base = 34'(random_upto(int'(region_lines >> 3) - 33));
    for (int g = 0; g < 32; g++)
      write_group(base + 34'(g));
    wait_quiet();

    for (int r = 0; r < 2; r++) begin
      start = random_upto(31);
      u_memory.write_hold = 1'b1;
      for (int i = 0; i < 120; i++)
        write_random(group_line(base + 34'((start + i) % 32), random_upto(7)));
      wait_requests();
      wait_cycles(200);
      u_memory.write_hold = 1'b0;
      wait_quiet();
    end
    for (int g = 0; g < 32; g++)
      read_group(base + 34'(g));
    wait_quiet();
    check_memory_image();
    check_sticky(expected_sticky(), "after the MAC bursts");
    $display("lanes %0d: two bursts of 120 writes to 32 MAC lines issued and merged", MAC_LANES);
  endtask

  // ==========================================================================
  // wraps
  // ==========================================================================

  // Acceptance cycles of every request, while wrap_record is set
  longint unsigned accept_times [$];
  bit              wrap_record = 1'b0;

  always @(posedge clk)
    if (rst_n && wrap_record && w_req_valid && w_req_ready)
      accept_times.push_back(core_cycle);

  // One loop: the n lines from line first on are written once and drained,
  // then count requests go back to back to line first + i mod n: writes
  // (kind 0), reads (1), or reads and writes in turn, reads first (2) or
  // writes first (3). Any n consecutive acceptances span one wrap; the
  // cycles they take beyond n lines' worth are the loss of that wrap.
  // Windows that start in the first pass are counted apart, as the pipe
  // starts from another loop's state there.
  task automatic wrap_loop(int kind, bit [33:0] first, int n, int count);
    int          slowest;
    int          fastest;
    int          slowest_first;
    int          span;
    int          per_line;
    real         mean;
    string       name;
    per_line = (MAC_LANES == 8) ? 1 : 2;
    for (int i = 0; i < n; i++)
      write_random(first + 34'(i));
    wait_quiet();
    accept_times.delete();
    wrap_record = 1'b1;
    for (int i = 0; i < count; i++)
      if (kind == 0 || (kind >= 2 && (i % 2 == 0) == (kind == 3)))
        write_random(first + 34'(i % n));
      else
        read_line(first + 34'(i % n));
    wait_quiet();
    wrap_record = 1'b0;
    if (accept_times.size() != count)
      report_error("bench", $sformatf("wrap loop: %0d acceptances recorded for %0d requests",
                                      accept_times.size(), count));
    slowest = -1;
    fastest = 1 << 30;
    slowest_first = -1;
    for (int j = 0; j + n < accept_times.size(); j++) begin
      span = int'(accept_times[j + n] - accept_times[j]) - per_line * n;
      if (j < n) begin
        if (span > slowest_first)
          slowest_first = span;
      end else begin
        if (span > slowest)
          slowest = span;
        if (span < fastest)
          fastest = span;
      end
    end
    name = (kind == 0) ? "writes" : (kind == 1) ? "reads" : (kind == 2) ? "alt_reads_first" : "alt_writes_first";
    // the mean over the windows after the first pass, in cycles per 1000 lines
    mean = real'(accept_times[accept_times.size() - 1] - accept_times[n]) * 1000.0 /
           real'(accept_times.size() - 1 - n);
    $display("wrap %0d %s start %0d end %0d lines %0d requests %0d loss max %0d min %0d first_pass %0d cycles_per_kline %0.1f",
             MAC_LANES, name, int'(first % 8), int'((first + 34'(n)) % 8), n, count, slowest, fastest,
             slowest_first, mean);
  endtask

  // The loss at each wrap, for the block specification, section 4.1: loops
  // from every start to every end within a group, k = 2 to 16, 20, 24, 32
  // and 36 groups long (n = 8k - start + end lines), or k from +wrap_kmin
  // to +wrap_kmax of those, of each kind in +wrap_kinds (digits as in
  // wrap_loop, all four by default), with tree depth +depth (1 by default)
  // and L_min +wrap_lmin (44 by default) kept exactly, the memory always
  // ready and B one cycle after W. The figures bound nothing.
  task automatic test_wraps();
    int lmin;
    int kmin;
    int kmax;
    int groups [$];
    int count;
    int n;
    int loops;
    string kind_list;
    lmin = 44;
    loops = 0;
    void'($value$plusargs("wrap_lmin=%d", lmin));
    kind_list = "0123";
    void'($value$plusargs("wrap_kinds=%s", kind_list));
    kmin = 0;
    kmax = 1 << 20;
    void'($value$plusargs("wrap_kmin=%d", kmin));
    void'($value$plusargs("wrap_kmax=%d", kmax));
    groups = '{2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 20, 24, 32, 36};
    cycle_limit = 64'd1 << 40;
    configure_memory(lmin, lmin, 1, 1, 100, 1'b0);
    start_session((depth_option > 0) ? depth_option : 1, lmin);
    for (int c = 0; c < kind_list.len(); c++)
      for (int k = 0; k < groups.size(); k++)
        for (int s = 0; s < 8 && groups[k] >= kmin && groups[k] <= kmax; s++)
          for (int e = 0; e < 8; e++) begin
            n = 8 * groups[k] - s + e;
            count = (8 * n > 1600) ? 8 * n : 1600;
            wrap_loop(int'(kind_list.getc(c)) - 48, 34'(64 + s), n, count);
            loops++;
          end
    $display("wrap_loops %0d", loops);
    check_memory_image();
    check_sticky(expected_sticky(), "after the wrap loops");
  endtask

  // ==========================================================================
  // random
  // ==========================================================================

  task automatic test_random();
    bit [33:0] pool [$];
    bit [33:0] hot;
    bit [33:0] set_base;
    int        count;
    int        depth;
    depth = (depth_option > 0) ? depth_option : 4;
    count = (request_count > 0) ? request_count : 1000;
    configure_memory(1, 90, 1, 80, 75, 1'b1);
    start_session(depth, int'(random_upto(16)));
    u_memory.read_latency_max = u_memory.lmin + 90;

    // hot groups, one crowded set, lines anywhere, and a few out of range
    hot = 34'(random_upto(int'((region_lines >> 3) - 64)));
    for (int g = 0; g < 12; g++)
      for (int i = 0; i < 8; i++)
        pool.push_back(group_line(hot + 34'(g * 5), i));
    set_base = 34'(random_upto(127));
    for (int j = 0; j < 12; j++)
      for (int i = 0; i < 3; i++)
        pool.push_back(group_line(wrap_group(longint'(set_base) + 128 * j), random_upto(7)));
    for (int k = 0; k < 60; k++)
      pool.push_back(34'(random_upto(int'(region_lines - 1))));
    for (int k = 0; k < 4; k++)
      pool.push_back(region_lines + 34'(random_upto(5000)));

    random_traffic(count / 2, pool, 55, 6);
    wait_cycles(200);

    // same-line bursts
    for (int k = 0; k < 20; k++) begin
      bit [33:0] line;
      line = pool[random_upto(pool.size() - 1)];
      write_random(line);
      read_line(line);
      write_random(line);
      write_random(line);
      read_line(line);
    end
    random_traffic(count / 2 - 100, pool, 45, 3);
    wait_quiet();

    read_back_all();
    check_memory_image();
    check_sticky(expected_sticky(), "after random traffic");
  endtask

  // ==========================================================================
  // tamper
  // ==========================================================================

  task automatic write_group(bit [33:0] group);
    for (int i = 0; i < 8; i++)
      write_random(group_line(group, i));
  endtask

  task automatic read_group(bit [33:0] group);
    for (int i = 0; i < 8; i++)
      read_line(group_line(group, i));
  endtask

  task automatic test_tamper();
    bit [33:0] level1_base;
    bit [33:0] group [8];
    bit [33:0] line;
    bit [33:0] other;
    line_t     saved_data;
    line_t     saved_mac;
    line_t     saved_leaf;
    line_t     value;
    int        slot;

    configure_memory(4, 40, 10, 40, 85, 1'b1);
    start_session(3, 0);

    // One level-1 node per case keeps their subtrees apart
    level1_base = 34'(random_upto(100));
    for (int k = 0; k < 8; k++)
      group[k] = (level1_base + 34'(k)) * 8 + 34'(random_upto(7));

    // data line bit flip, then a sibling write
    write_group(group[0]);
    wait_quiet();
    line = group_line(group[0], 2);
    u_memory.flip_bit(data_address(line), random_upto(511));
    set_mode(line, MODE_FAIL);
    read_group(group[0]);
    wait_reads();
    write_random(group_line(group[0], 3));
    read_line(line);
    read_line(group_line(group[0], 3));
    wait_reads();
    set_mode(line, MODE_PASS);
    write_random(line);
    read_line(line);
    wait_quiet();
    $display("tamper: data bit flip done");

    // MAC slot flip in an evicted MAC line, then a sibling write
    write_group(group[1]);
    evict_group(group[1]);
    slot = random_upto(7);
    line = group_line(group[1], slot);
    u_memory.flip_bit(meta_address(7, group[1]), 64 * slot + random_upto(55));
    u_scoreboard.slot_unchecked[line] = 1'b1;
    set_mode(line, MODE_FAIL);
    read_group(group[1]);
    wait_reads();
    other = group_line(group[1], (slot + 1) % 8);
    write_random(other);
    read_line(line);
    read_line(other);
    wait_reads();
    set_mode(line, MODE_PASS);
    write_random(line);
    read_line(line);
    wait_quiet();
    $display("tamper: MAC slot flip done");

    // leaf counter flip, then the whole group fails and its writes drop
    write_group(group[2]);
    evict_group(group[2]);
    slot = random_upto(7);
    u_memory.flip_bit(meta_address(0, group[2]), 56 * slot + random_upto(55));
    set_group_mode(group[2], MODE_FAIL);
    read_line(group_line(group[2], 0));
    read_line(group_line(group[2], 5));
    wait_reads();
    write_random(group_line(group[2], 5));
    read_line(group_line(group[2], 5));
    read_group(group[1]);
    wait_quiet();
    sticky_expected |= (32'h1 << ST_TREE_ERROR) | (32'h1 << ST_WRITE_DROPPED);
    $display("tamper: leaf counter flip done");

    // leaf MAC flip
    write_group(group[3]);
    evict_group(group[3]);
    u_memory.flip_bit(meta_address(0, group[3]), 448 + random_upto(55));
    set_group_mode(group[3], MODE_FAIL);
    read_group(group[3]);
    wait_quiet();
    $display("tamper: leaf MAC flip done");

    // level-1 node flip, every group below it fails
    begin
      bit [33:0] parent;
      parent = group[4] >> 3;
      write_group(group[4]);
      evict_parent(group[4]);
      u_memory.flip_bit(meta_address(1, parent), 56 * int'(group[4] & 7) + int'(random_upto(55)));
      for (int g = 0; g < 8; g++)
        set_group_mode(parent * 8 + 34'(g), MODE_FAIL);
      read_group(group[4]);
      read_line(group_line(parent * 8 + ((group[4] + 1) & 7), 4));
      wait_quiet();
    end
    $display("tamper: level-1 node flip done");

    // replay of data, MAC line and leaf
    line = group_line(group[5], 1);
    write_group(group[5]);
    evict_group(group[5]);
    saved_data = u_memory.peek(data_address(line));
    saved_mac  = u_memory.peek(meta_address(7, group[5]));
    saved_leaf = u_memory.peek(meta_address(0, group[5]));
    write_random(line);
    evict_group(group[5]);
    u_memory.poke(data_address(line), saved_data);
    u_memory.poke(meta_address(7, group[5]), saved_mac);
    u_scoreboard.slot_unchecked[line] = 1'b1;
    u_memory.poke(meta_address(0, group[5]), saved_leaf);
    set_group_mode(group[5], MODE_FAIL);
    read_line(line);
    read_line(group_line(group[5], 6));
    wait_quiet();
    $display("tamper: replay of line, MAC line and leaf done");

    // replay of data and MAC line under the current leaf
    line = group_line(group[6], 4);
    write_group(group[6]);
    evict_group(group[6]);
    saved_data = u_memory.peek(data_address(line));
    saved_mac  = u_memory.peek(meta_address(7, group[6]));
    write_random(line);
    evict_group(group[6]);
    u_memory.poke(data_address(line), saved_data);
    u_memory.poke(meta_address(7, group[6]), saved_mac);
    u_scoreboard.slot_unchecked[line] = 1'b1;
    set_mode(line, MODE_FAIL);
    read_group(group[6]);
    wait_quiet();
    $display("tamper: replay of line and MAC line done");

    // swap of two lines written once, with their MAC slots
    begin
      bit [33:0] first;
      bit [33:0] second;
      line_t     first_data;
      line_t     mac_line;
      first  = group_line(group[7], 3);
      second = group_line(group[7], 4);
      write_random(first);
      write_random(second);
      write_random(group_line(group[7], 0));
      evict_group(group[7]);
      first_data = u_memory.peek(data_address(first));
      u_memory.poke(data_address(first), u_memory.peek(data_address(second)));
      u_memory.poke(data_address(second), first_data);
      mac_line = u_memory.peek(meta_address(7, group[7]));
      value    = mac_line;
      value[64 * 3 +: 64] = mac_line[64 * 4 +: 64];
      value[64 * 4 +: 64] = mac_line[64 * 3 +: 64];
      u_memory.poke(meta_address(7, group[7]), value);
      u_scoreboard.slot_unchecked[first]  = 1'b1;
      u_scoreboard.slot_unchecked[second] = 1'b1;
      set_mode(first, MODE_FAIL);
      set_mode(second, MODE_FAIL);
      read_line(first);
      read_line(second);
      read_line(group_line(group[7], 0));
      wait_quiet();
    end
    $display("tamper: swap done");

    // memory errors on a verified line
    line = group_line(group[0], 6);
    u_memory.rresp_fault[data_address(line)] = 2'b10;
    set_mode(line, MODE_FAIL);
    read_line(line);
    wait_reads();
    u_memory.rlast_fault[data_address(line)] = 1'b1;
    read_line(line);
    wait_reads();
    set_mode(line, MODE_PASS);
    read_line(line);
    wait_quiet();
    line = group_line(group[0], 7);
    u_memory.bresp_fault[data_address(line)] = 1'b1;
    set_mode(line, MODE_MAYBE);
    write_random(line);
    wait_quiet();
    sticky_expected |= 32'h1 << ST_AXI_ERROR;
    $display("tamper: memory errors done");

    // lines nobody tampered with still verify
    read_group(group[0]);
    read_group(group[1]);
    begin
      int count;
      count = 0;
      foreach (u_scoreboard.shadow[line])
        if (u_scoreboard.line_mode_of(line) == MODE_PASS && count < 64) begin
          read_line(line);
          count++;
        end
    end
    wait_quiet();
    check_sticky(expected_sticky(), "after tampering");
    clear_sticky();
    check_sticky(32'h0, "after clearing");

    failed_walk_victim();
    dropped_victim_case();
    restored_node_case(2);
    restored_node_case(3);
  endtask

  // A walk that fails its node check has still chosen and dropped a victim.
  // The set holds four clean lines whose memory copies are then changed, so
  // the dropped one fails when it is read again.
  task automatic failed_walk_victim();
    bit [6:0]  set;
    bit [33:0] failing;
    bit [33:0] first;
    bit [33:0] second;
    bit [33:0] other;
    bit [33:0] targets [$];
    bit [33:0] touch [$];
    int        failed;
    longint unsigned since;
    disable_engine();
    configure_memory(4, 40, 10, 40, 85, 1'b1);
    start_session(2, 0);
    set     = lonely_set();
    failing = 34'(set);
    first   = failing + 34'd128;
    second  = failing + 34'd256;
    do
      other = 34'(random_upto(2047));
    while (other[6:0] == set || cache_set(1, other >> 3) == int'(set));
    since = core_cycle;
    write_random(group_line(failing, 0));
    write_random(group_line(first, 0));
    write_random(group_line(second, 0));
    write_random(group_line(other, 0));
    settle();

    // all three groups out of the cache, then two of them back in clean
    targets.push_back(meta_address(7, failing));
    targets.push_back(meta_address(0, failing));
    targets.push_back(meta_address(7, first));
    targets.push_back(meta_address(0, first));
    targets.push_back(meta_address(7, second));
    targets.push_back(meta_address(0, second));
    for (int j = 3; j < 16; j++)
      touch.push_back(failing + 34'(128 * j));
    evict(targets, touch, since, "three groups of one set");
    read_line(group_line(first, 0));
    settle();
    read_line(group_line(second, 0));
    settle();
    read_line(group_line(other, 0));
    settle();

    // memory copies of the set's four lines and of the missing leaf
    u_memory.flip_bit(meta_address(0, failing), random_upto(447));
    u_memory.flip_bit(meta_address(0, first), random_upto(447));
    u_memory.flip_bit(meta_address(0, second), random_upto(447));
    u_memory.flip_bit(meta_address(7, first), random_upto(55));
    u_memory.flip_bit(meta_address(7, second), random_upto(55));
    u_scoreboard.slot_unchecked[group_line(first, 0)]  = 1'b1;
    u_scoreboard.slot_unchecked[group_line(second, 0)] = 1'b1;
    set_group_mode(failing, MODE_FAIL);
    set_group_mode(first, MODE_MAYBE);
    set_group_mode(second, MODE_MAYBE);

    read_line(group_line(failing, 0));
    wait_reads();
    failed = u_scoreboard.failed_responses;
    read_line(group_line(first, 0));
    wait_reads();
    read_line(group_line(second, 0));
    wait_quiet();
    if (u_scoreboard.failed_responses == failed)
      report_error("bench", $sformatf("set %h: every line read back from the cache after a failed walk chose its victim there",
                                      set));
    check_sticky(expected_sticky(), "after a failed walk");
    $display("tamper: victim of a failed walk done");
  endtask

  // Groups whose leaves lie in a set and whose paths stay off the path of a
  // group and out of its leaf's set, from group set + 128 * first on
  function automatic void crowd_groups(int set, int first, int count, bit [33:0] group,
                                       ref bit [33:0] found [$]);
    int taken;
    taken = 0;
    for (int j = first; j < 128 && taken < count; j++) begin
      bit [33:0] other;
      other = 34'(set) + 34'(128 * j);
      if ((other >> 3) == (group >> 3) || (other >> 6) == (group >> 6)
          || cache_set(1, other >> 3) == int'(group[6:0]) || cache_set(2, other >> 6) == int'(group[6:0]))
        continue;
      found.push_back(other);
      taken++;
    end
  endfunction

  // A dirty leaf whose parent and grandparent are missing is evicted while
  // the parent is changed in memory, at depth 3. The direct update's first
  // pass fails, so the leaf is dropped and memory keeps its older copy. The
  // parent is then set right again, as after a transient fault, and the lines
  // below the leaf read what that older copy allows.
  task automatic dropped_victim_case();
    bit [33:0]       group;
    bit [33:0]       parent;
    bit [33:0]       grandparent;
    bit [6:0]        leaf_set;
    int              parent_set;
    int              grandparent_set;
    bit [33:0]       kept_line;
    bit [33:0]       stale_line;
    bit [33:0]       late_line;
    bit [33:0]       triggers [$];
    bit [33:0]       crowd_first [$];
    bit [33:0]       crowd_second [$];
    bit [33:0]       crowd_leaf_set [$];
    bit [33:0]       targets [$];
    bit [33:0]       path [3];
    string           path_names [3];
    bit [33:0]       trigger_line;
    line_t           older_data;
    bit [63:0]       older_slot;
    line_t           mac_line;
    int              flipped;
    int              failed;
    longint unsigned phase_start;
    longint unsigned since;
    longint unsigned answered;

    disable_engine();
    configure_memory(4, 40, 10, 40, 85, 1'b1);
    start_session(3, 0);

    // leaf, parent and grandparent in three sets
    do begin
      group           = 34'(random_upto(8191));
      leaf_set        = group[6:0];
      parent          = group >> 3;
      grandparent     = group >> 6;
      parent_set      = cache_set(1, parent);
      grandparent_set = cache_set(2, grandparent);
    end while (parent_set == int'(leaf_set) || grandparent_set == int'(leaf_set)
               || parent_set == grandparent_set);
    kept_line  = group_line(group, 0);
    stale_line = group_line(group, 1);
    late_line  = group_line(group, 5);
    path[0] = meta_address(0, group);
    path[1] = meta_address(1, parent);
    path[2] = meta_address(2, grandparent);
    path_names[0] = $sformatf("leaf (0, %0d)", group);
    path_names[1] = $sformatf("node (1, %0d)", parent);
    path_names[2] = $sformatf("node (2, %0d)", grandparent);

    // groups of the leaf's set for the trigger reads and the last eviction
    for (int k = 0; k < 4; k++)
      triggers.push_back(group + 34'(128 * (25 + k)));
    for (int k = 0; k < 4; k++)
      crowd_leaf_set.push_back(group + 34'(128 * (29 + k)));

    // groups of the parent's and grandparent's sets, ten of each to write
    // back and five of each to crowd
    crowd_groups(parent_set, 1, 10, group, crowd_first);
    crowd_groups(grandparent_set, 1, 10, group, crowd_first);
    crowd_groups(parent_set, 64, 5, group, crowd_second);
    crowd_groups(grandparent_set, 64, 5, group, crowd_second);
    if (crowd_first.size() < 20 || crowd_second.size() < 10) begin
      report_error("bench", $sformatf("group %0d: too few groups to crowd the sets of its parent and grandparent", group));
      return;
    end

    // older copies of the leaf, its MAC line and its path in memory
    phase_start = core_cycle;
    write_random(kept_line);
    write_random(stale_line);
    foreach (triggers[k])
      write_random(group_line(triggers[k], 0));
    settle();
    targets.push_back(path[0]);
    targets.push_back(meta_address(7, group));
    foreach (triggers[k]) begin
      targets.push_back(meta_address(0, triggers[k]));
      targets.push_back(meta_address(7, triggers[k]));
    end
    begin
      bit [33:0] touch [$];
      same_set_groups(group, 24, 128, touch);
      evict(targets, touch, phase_start, $sformatf("group %0d and its trigger groups", group));
    end
    targets.delete();
    targets.push_back(path[1]);
    targets.push_back(path[2]);
    evict(targets, crowd_first, phase_start, $sformatf("the parent and grandparent of group %0d", group));
    older_data = u_memory.peek(data_address(stale_line));
    mac_line   = u_memory.peek(meta_address(7, group));
    older_slot = mac_line[64 * 1 +: 64];

    // newer counters in the cached leaf alone
    write_random(stale_line);
    write_random(late_line);
    settle();

    // parent and grandparent out of the cache, clean, with the leaf kept
    foreach (crowd_second[k])
      write_random(group_line(crowd_second[k], 2));
    settle();

    // the parent changed in memory, then reads that take ways of the leaf's set
    flipped = random_upto(503);
    u_memory.flip_bit(path[1], flipped);
    since        = core_cycle;
    failed       = u_scoreboard.failed_responses;
    trigger_line = '0;
    foreach (triggers[k]) begin
      read_line(group_line(triggers[k], 0));
      wait_quiet();
      if (u_memory.count_ar(path[1], since) > 0) begin
        trigger_line = group_line(triggers[k], 0);
        break;
      end
    end
    if (u_memory.count_ar(path[1], since) == 0) begin
      report_error("bench", $sformatf("group %0d: no read of set %h evicted its leaf through a direct update",
                                      group, leaf_set));
      return;
    end
    if (u_memory.count_ar(path[2], since) == 0)
      report_error("bench", $sformatf("direct update of %s did not read %s in its first pass", path_names[0],
                                      path_names[2]));
    foreach (path[i])
      if (u_memory.count_aw(path[i], since) > 0)
        report_error("bench", $sformatf("%s was written to memory after the direct update through %s failed",
                                        path_names[i], path_names[1]));
    if (u_scoreboard.failed_responses != failed)
      report_error("bench", $sformatf("the walk of line %0d failed with the direct update of %s",
                                      trigger_line, path_names[0]));

    // the walk went on and installed the lines of its group
    answered = core_cycle;
    read_line(trigger_line);
    wait_quiet();
    if (u_memory.count_ar(meta_address(0, trigger_line >> 3), answered) > 0
        || u_memory.count_ar(meta_address(7, trigger_line >> 3), answered) > 0)
      report_error("bench", $sformatf("the walk of line %0d did not install its leaf and MAC line", trigger_line));
    sticky_expected |= 32'h1 << ST_TREE_ERROR;
    check_sticky(expected_sticky(), "after the failed direct update");

    // fault gone: the older leaf verifies, the newer counters are lost
    u_memory.flip_bit(path[1], flipped);
    set_mode(stale_line, MODE_FAIL);
    read_line(kept_line);
    read_line(stale_line);
    wait_reads();
    u_scoreboard.probe_active      = 1'b1;
    u_scoreboard.probe_line        = late_line;
    u_scoreboard.probe_alternative = '0;
    u_scoreboard.probe_result      = -1;
    read_line(late_line);
    wait_reads();
    u_scoreboard.probe_active = 1'b0;
    if (u_scoreboard.probe_result == 0)
      report_error("bench", $sformatf("line %0d read back its newest data after its leaf was dropped",
                                      late_line));
    else if (u_scoreboard.probe_result != 1)
      report_error("bench", $sformatf("line %0d, written only after the last write back of its leaf, did not read as never written",
                                      late_line));

    // older copy of the stale line replayed, with its MAC line out of the cache
    foreach (crowd_leaf_set[k])
      write_random(group_line(crowd_leaf_set[k], 3));
    settle();
    u_memory.poke(data_address(stale_line), older_data);
    mac_line = u_memory.peek(meta_address(7, group));
    mac_line[64 * 1 +: 64] = older_slot;
    u_memory.poke(meta_address(7, group), mac_line);
    u_scoreboard.slot_unchecked[stale_line] = 1'b1;
    u_scoreboard.probe_active      = 1'b1;
    u_scoreboard.probe_line        = stale_line;
    u_scoreboard.probe_alternative = older_data;
    u_scoreboard.probe_result      = -1;
    read_line(stale_line);
    wait_reads();
    u_scoreboard.probe_active = 1'b0;
    if (u_scoreboard.probe_result != 1)
      report_error("bench", $sformatf("older copy of line %0d did not verify under its dropped leaf's older counter",
                                      stale_line));
    wait_quiet();
    check_sticky(expected_sticky(), "after the reads below the dropped leaf");
    $display("tamper: victim of a failed direct update done");
  endtask

  // Never-written groups of a leaf set are read one at a time until memory
  // has seen a write of watch since the given cycle, or a read of it when
  // watch_read is set. Groups with a node in one of the keep sets are skipped.
  task automatic read_until(int set, int keep [$], bit [33:0] watch, bit watch_read,
                            longint unsigned since, string what);
    for (int j = 1; j < int'(region_lines >> 10); j++) begin
      bit [33:0] other;
      bit        clash;
      other = 34'(set) + 34'(128 * j);
      clash = 1'b0;
      for (int level = 1; level < session_depth; level++)
        foreach (keep[k])
          if (cache_set(level, other >> (3 * level)) == keep[k])
            clash = 1'b1;
      if (clash)
        continue;
      read_line(group_line(other, 0));
      wait_quiet();
      if ((watch_read ? u_memory.count_ar(watch, since) : u_memory.count_aw(watch, since)) > 0)
        return;
    end
    report_error("bench", $sformatf("no read of set %h brought %s", set, what));
  endtask

  // Groups kept, updated and dropped lie below one level-1 node m. The leaf
  // of kept is written back into the cached m, and m is written back while
  // the leaves of updated and dropped stay cached and dirty. The leaf of
  // updated then goes through a direct update without a fault, which reads m
  // in both passes. One bit of m is flipped, and the leaf of dropped goes
  // through a direct update whose first pass fails on m. Once m is set right
  // again, the lines of kept and updated verify. At depth 2 the nearest
  // ancestor of m is the root store, at depth 3 the cached node (2, m >> 3).
  task automatic restored_node_case(int depth);
    bit [33:0]       node;
    bit [33:0]       kept;
    bit [33:0]       updated;
    bit [33:0]       dropped;
    int              node_set;
    int              top_set;
    int              keep [$];
    int              reads;
    int              failed;
    int              flipped;
    string           node_name;
    string           ancestor;
    line_t           copy;
    longint unsigned start;
    longint unsigned since;

    disable_engine();
    configure_memory(4, 40, 10, 40, 85, 1'b1);
    start_session(depth, 0);
    clear_sticky();

    // m's set, and at depth 3 its parent's, apart from each other and from
    // the leaf sets below m
    do begin
      node     = 34'(random_upto((depth == 2) ? 255 : 2047));
      node_set = cache_set(1, node);
      top_set  = (depth == 2) ? -1 : cache_set(2, node >> 3);
    end while ((node_set >> 3) == int'(node[3:0])
               || (depth > 2 && ((top_set >> 3) == int'(node[3:0]) || top_set == node_set)));
    kept = node * 8 + 34'(random_upto(7));
    do
      updated = node * 8 + 34'(random_upto(7));
    while (updated == kept);
    do
      dropped = node * 8 + 34'(random_upto(7));
    while (dropped == kept || dropped == updated);
    node_name = $sformatf("node (1, %0d)", node);
    ancestor  = (depth == 2) ? $sformatf("root %0d", node)
                             : $sformatf("cached node (2, %0d)", node >> 3);

    write_group(kept);
    write_group(updated);
    write_group(dropped);
    settle();
    start = core_cycle;

    // the leaf of kept written back into the cached m
    keep = '{node_set, top_set, int'(updated[6:0]), int'(dropped[6:0])};
    read_until(int'(kept[6:0]), keep, meta_address(0, kept), 1'b0, start,
               $sformatf("the write back of leaf (0, %0d)", kept));

    // m written back, the leaves of updated and dropped kept in the cache
    keep = '{top_set, int'(updated[6:0]), int'(dropped[6:0])};
    read_until(node_set, keep, meta_address(1, node), 1'b0, start,
               $sformatf("the write back of %s", node_name));
    if (u_memory.count_aw(meta_address(0, updated), start) > 0
        || u_memory.count_aw(meta_address(0, dropped), start) > 0) begin
      report_error("bench", $sformatf("the leaves of groups %0d and %0d left the cache before their direct updates",
                                      updated, dropped));
      return;
    end

    // direct update without a fault
    since = core_cycle;
    keep  = '{top_set, int'(dropped[6:0])};
    read_until(int'(updated[6:0]), keep, meta_address(0, updated), 1'b0, since,
               $sformatf("the write back of leaf (0, %0d)", updated));
    reads = u_memory.count_ar(meta_address(1, node), since);
    if (reads != 2)
      report_error("bench", $sformatf("the direct update of leaf (0, %0d) through %s read %s %0d times, not once in each pass",
                                      updated, ancestor, node_name, reads));
    if (u_memory.count_aw(meta_address(1, node), since) != 1)
      report_error("bench", $sformatf("the direct update of leaf (0, %0d) wrote %s %0d times, not once",
                                      updated, node_name, u_memory.count_aw(meta_address(1, node), since)));
    copy = u_memory.peek(meta_address(1, node));

    // direct update whose first pass fails on m
    flipped = random_upto(503);
    u_memory.flip_bit(meta_address(1, node), flipped);
    since  = core_cycle;
    failed = u_scoreboard.failed_responses;
    keep   = '{top_set};
    read_until(int'(dropped[6:0]), keep, meta_address(1, node), 1'b1, since,
               $sformatf("the direct update of leaf (0, %0d)", dropped));
    if (u_memory.count_aw(meta_address(1, node), since) > 0
        || u_memory.count_aw(meta_address(0, dropped), since) > 0)
      report_error("bench", $sformatf("%s or leaf (0, %0d) was written after the direct update through %s failed",
                                      node_name, dropped, ancestor));
    if (u_scoreboard.failed_responses != failed)
      report_error("bench", $sformatf("a walk failed with the direct update of leaf (0, %0d)", dropped));
    sticky_expected |= 32'h1 << ST_TREE_ERROR;
    check_sticky(expected_sticky(), $sformatf("after the failed direct update through %s", ancestor));

    // m set right again, as after a transient fault
    u_memory.poke(meta_address(1, node), copy);
    failed = u_scoreboard.failed_responses;
    read_group(kept);
    wait_reads();
    if (u_scoreboard.failed_responses != failed)
      report_error("bench", $sformatf("%0d of the 8 lines of group %0d failed once %s was set right after the failed direct update through %s",
                                      u_scoreboard.failed_responses - failed, kept, node_name, ancestor));
    failed = u_scoreboard.failed_responses;
    read_group(updated);
    wait_reads();
    if (u_scoreboard.failed_responses != failed)
      report_error("bench", $sformatf("%0d of the 8 lines of group %0d failed once %s was set right after the failed direct update through %s",
                                      u_scoreboard.failed_responses - failed, updated, node_name, ancestor));
    wait_quiet();
    check_sticky(expected_sticky(), "after the reads below the restored node");
    if (depth == 2)
      $display("tamper: restored node above a failed direct update through the root store done");
    else
      $display("tamper: restored node above a failed direct update through a cached node done");
  endtask

  // ==========================================================================
  // order
  // ==========================================================================

  task automatic test_order();
    bit [33:0] base;
    bit [33:0] line;
    bit [33:0] group;
    configure_memory(2, 70, 5, 60, 80, 1'b1);
    start_session(7, 0);
    base = 34'(random_upto(1 << 20)) * 64;

    // same-line pairs
    for (int k = 0; k < 12; k++) begin
      line = base + 34'(random_upto(4095));
      u_memory.commit_mode = k % 3;
      write_random(line);
      write_random(line);
      read_line(line);
      read_line(line);
      write_random(line);
      write_random(line, 1);
      read_line(line);
    end
    wait_quiet();
    u_memory.commit_mode = 0;
    $display("order: same-line pairs done");

    // sibling writes on a missing leaf, cold and after eviction
    group = (base >> 3) + 34'd700;
    for (int i = 0; i < 8; i++)
      write_random(group_line(group, i));
    read_group(group);
    wait_quiet();
    evict_group(group);
    write_random(group_line(group, 2));
    write_random(group_line(group, 3));
    write_random(group_line(group, 2));
    read_group(group);
    wait_quiet();
    $display("order: sibling writes on a missing leaf done");

    // three sequential streams in one set
    group = (base >> 3) + 34'd2000;
    for (int i = 0; i < 48; i++)
      for (int s = 0; s < 3; s++)
        write_random(group_line(group + 34'(128 * s), 0) + 34'(i));
    for (int s = 0; s < 3; s++)
      for (int i = 0; i < 48; i++)
        read_line(group_line(group + 34'(128 * s), 0) + 34'(i));
    wait_quiet();
    $display("order: three streams done");

    // cold strided requests fill the ordering table
    u_memory.read_latency_min = 60;
    u_memory.read_latency_max = 120;
    line = base + 34'd100000;
    for (int i = 0; i < 64; i++) begin
      if (i % 3 == 2)
        read_line(line + 34'(i * 8 * 37));
      else
        write_random(line + 34'(i * 8 * 37));
    end
    for (int i = 0; i < 64; i++)
      read_line(line + 34'(i * 8 * 37));
    wait_quiet();
    u_memory.read_latency_min = 2;
    u_memory.read_latency_max = 70;
    $display("order: cold strided requests done");

    // requests to a group while its eviction is pending
    u_memory.commit_mode   = 2;
    u_memory.b_latency_min = 40;
    u_memory.b_latency_max = 80;
    group = (base >> 3) + 34'd3000;
    for (int round = 0; round < 6; round++) begin
      write_group(group);
      wait_quiet(40);
      for (int j = 1; j <= 8; j++) begin
        write_random(group_line(group + 34'(128 * j), random_upto(7)));
        if (j >= 2 + round)
          read_line(group_line(group, random_upto(7)));
      end
      write_random(group_line(group, round));
      read_group(group);
      wait_quiet(40);
    end
    u_memory.commit_mode   = 0;
    u_memory.b_latency_min = 5;
    u_memory.b_latency_max = 60;
    $display("order: pending evictions done");

    // two writes while a read of the line is outstanding
    for (int k = 0; k < 4; k++) begin
      line = base + 34'd60000 + 34'(k * 3);
      write_random(line);
      wait_quiet(40);
      u_memory.read_latency_min = 150;
      u_memory.read_latency_max = 150;
      read_line(line);
      write_random(line, 2);
      write_random(line);
      read_line(line, 3);
      wait_quiet();
      u_memory.read_latency_min = 2;
      u_memory.read_latency_max = 70;
    end
    $display("order: writes behind a read done");

    // evict, then refill a leaf, a MAC line and a level-1 node
    group = (base >> 3) + 34'd5000;
    write_group(group);
    evict_group(group);
    read_group(group);
    write_random(group_line(group, 5));
    read_group(group);
    wait_quiet();
    begin
      evict_parent(group);
      read_group(group);
      write_random(group_line(group, 1));
      read_group(group);
      wait_quiet();
    end
    $display("order: evict and refill done");

    // a read right behind each write, over every outstanding-write entry;
    // the B comes long before the MAC merge
    u_memory.b_latency_min = 1;
    u_memory.b_latency_max = 4;
    group = (base >> 3) + 34'd6000;
    write_group(group);
    wait_quiet();
    for (int k = 0; k < 72; k++) begin
      line = group_line(group, k % 8);
      write_random(line);
      read_line(line);
    end
    wait_quiet();
    u_memory.b_latency_min = 5;
    u_memory.b_latency_max = 60;
    $display("order: reads behind writes done");

    merge_wait_case((base >> 3) + 34'd7100);
    merge_entry_reuse((base >> 3) + 34'd7000);

    read_back_all();
    check_memory_image();
    check_sticky(expected_sticky(), "after the order cases");

    cx1_cases();
    victim_wait_case();
    mac_eviction_case();
  endtask

  // ==========================================================================
  // Merge buffer
  // ==========================================================================

  // Writes of four groups back to back fill merge-buffer entries 0 to 3,
  // and a second write of the last line follows while entry 3 is open. A
  // write of another line of that group, after every entry has been merged,
  // must start a new entry and not bring back the first MAC of the line,
  // which the reads would then fail. The gap before the second write is
  // swept, so that its MAC comes both while entries 0 to 2 are open and
  // after entry 0 has been merged.
  task automatic merge_entry_reuse(bit [33:0] first_group);
    bit [33:0] groups [4];
    bit [33:0] target;
    bit [33:0] other;
    int        ready;
    for (int k = 0; k < 4; k++) begin
      groups[k] = first_group + 34'(9 * k);
      write_random(group_line(groups[k], 7));
    end
    wait_quiet();
    ready = u_memory.ready_percent;
    u_memory.ready_percent = 100;
    target = group_line(groups[3], 1);
    for (int gap = 0; gap < 16; gap += 2) begin
      other = group_line(groups[3], 2 + (gap / 2) % 5);
      write_random(group_line(groups[0], 0));
      write_random(group_line(groups[1], 0));
      write_random(group_line(groups[2], 0));
      write_random(target);
      write_random(target, gap);
      wait_quiet(60);
      write_random(other);
      read_line(other);
      read_line(target);
      wait_quiet(60);
    end
    u_memory.ready_percent = ready;
    $display("order: merge-buffer entry reuse done");
  endtask

  // Seven writes of one group, each less than 16 cycles after the last, then
  // a read of the first line. The read waits at S4 for the group's merge,
  // which comes at least 16 cycles after the seventh MAC, and that MAC takes
  // a pad that leaves the cipher 49 cycles after the seventh write at the
  // earliest. The read's AR leaves 49 - L_min cycles after the read enters
  // the cipher. Writes of up to three other groups go first, so that the
  // group takes each of the four merge-buffer entries in turn.
  task automatic merge_wait_case(bit [33:0] group);
    longint unsigned since;
    longint          accepted;
    longint          issued;
    longint          closest;
    int              least;
    int              saved [3];
    for (int k = 0; k < 4; k++)
      write_random(group_line(group + 34'(9 * k), 7));
    wait_quiet();
    saved = '{u_memory.ready_percent, u_memory.b_latency_min, u_memory.b_latency_max};
    u_memory.ready_percent = 100;
    u_memory.b_latency_min = 1;
    u_memory.b_latency_max = 4;
    least   = 49 + 16 + 49 - ((session_lmin > 48) ? 48 : session_lmin);
    closest = -1;
    for (int entry = 0; entry < 4; entry++) begin
      since = core_cycle;
      for (int k = 1; k <= entry; k++)
        write_random(group_line(group + 34'(9 * k), 0));
      for (int i = 0; i < 7; i++)
        write_random(group_line(group, i), (i == 0) ? 0 : 6);
      read_line(group_line(group, 0));
      wait_quiet();
      accepted = transfer_time(LOG_ACCEPT, data_address(group_line(group, 6)), since);
      issued   = transfer_time(LOG_AR_START, data_address(group_line(group, 0)), since);
      if (accepted < 0 || issued < 0)
        report_error("bench", $sformatf("group %0d: no write accepted or no AR for the read behind it", group));
      else if (issued - accepted < longint'(least))
        report_error("bench", $sformatf("read of line %0d issued its AR %0d cycles after the seventh write of its group, before the merge allows (%0d)",
                                        group_line(group, 0), issued - accepted, least));
      if (closest < 0 || issued - accepted < closest)
        closest = issued - accepted;
    end
    u_memory.ready_percent = saved[0];
    u_memory.b_latency_min = saved[1];
    u_memory.b_latency_max = saved[2];
    $display("order: reads behind seven writes of their group, AR at least %0d cycles after the last write (bound %0d)",
             closest, least);
  endtask

  // ==========================================================================
  // CX-1 and victim choice, each from a fresh session at depth 2
  // ==========================================================================

  // Leaf (0, 18) and its parent (1, 2) share set 0x12. The walk of group 17
  // fills the parent and evicts the dirty leaf (0, 18) from the same set.
  task automatic cx1_run(bit [33:0] lines [$], bit one_by_one, string what);
    disable_engine();
    start_session(2, 0);
    foreach (lines[i]) begin
      write_random(lines[i]);
      if (one_by_one)
        settle();
    end
    wait_quiet();
    foreach (lines[i])
      read_line(lines[i]);
    wait_quiet();

    // new groups of set 0x12 push the pair out, then every line reads again
    for (int j = 1; j < 13; j++)
      write_random(group_line(34'd18 + 34'(128 * j), j % 8));
    wait_quiet();
    foreach (lines[i])
      read_line(lines[i]);
    wait_quiet();
    check_memory_image();
    check_sticky(expected_sticky(), $sformatf("after CX-1 %s", what));
    $display("order: CX-1 %s done", what);
  endtask

  task automatic cx1_cases();
    cx1_run('{34'd144, 34'd1168, 34'd136}, 1'b1, "one at a time");
    cx1_run('{34'd144, 34'd2192, 34'd1168, 34'd3216, 34'd136}, 1'b1, "with groups 274 and 402");
    cx1_run('{34'd144, 34'd1168, 34'd136, 34'd2192, 34'd145, 34'd3216, 34'd137}, 1'b0,
            "back to back");
  endtask

  // Set whose groups have their level-1 parents in other sets
  function automatic bit [6:0] lonely_set();
    bit [6:0] set;
    do
      set = 7'(random_word());
    while (set[3:0] == set[6:3]);
    return set;
  endfunction

  // Set 0x12 of a fresh session fills without a rotation: leaf and MAC line
  // of group 146, parent (1, 2) and node (1, 130). With group 146 open, the
  // leaf fill of group 18 then finds the parent and the open lines pinned,
  // and only the last way past the round-robin pointer free.
  task automatic victim_wait_case();
    disable_engine();
    start_session(2, 0);
    write_random(34'd1168);
    settle();
    write_random(34'd136);
    settle();
    write_random(34'd8328);
    settle();
    read_line(34'd1168);
    settle();
    write_random(34'd144);
    settle();
    read_line(34'd144);
    read_line(34'd1168);
    read_line(34'd136);
    read_line(34'd8328);
    wait_quiet();
    check_memory_image();
    check_sticky(expected_sticky(), "after the pinned victim choice");
    $display("order: victim choice with three ways pinned done");
  endtask

  // ==========================================================================
  // Eviction of a MAC line
  // ==========================================================================

  // Set s of a fresh session at depth 2 takes the leaf and MAC line of
  // groups s and s + 128. Two walks then install level-1 nodes (1, n) and
  // (1, n + 128), n = s ^ 0x10, each into one way of set s, and evict the
  // leaf of group s, then its dirty MAC line. The memory holds the B of that
  // write back for 400 cycles, so both reads below arrive while the walk
  // lasts. The read of group s waits at S4 for the walk, and the read of
  // group s + 128, which hits, waits behind it.
  task automatic mac_eviction_case();
    bit [6:0]        set;
    bit [33:0]       group;
    bit [33:0]       neighbour;
    bit [33:0]       walker_node;
    bit [33:0]       walk_groups [2];
    bit [33:0]       mac_line;
    bit [33:0]       trailing_line;
    longint unsigned since;
    longint          written;
    longint          b_done;
    longint          issued;
    bit              used [int];

    // a set apart from the parents of its groups, and two walk groups in free sets
    do begin
      set         = 7'(random_word());
      walker_node = 34'(set ^ 7'h10);
    end while (set == 7'd0 || walker_node == 34'(set >> 3) || walker_node == 34'(set >> 3) + 34'd16
               || cache_set(1, 34'(set >> 3)) == int'(set));
    group     = 34'(set);
    neighbour = group + 34'd128;
    used[int'(set)] = 1'b1;
    used[cache_set(1, group >> 3)] = 1'b1;
    used[cache_set(1, neighbour >> 3)] = 1'b1;
    for (int k = 0; k < 2; k++) begin
      int slot;
      slot = 0;
      while (slot < 7 && used.exists(int'(((walker_node + 34'(128 * k)) * 8 + 34'(slot)) & 34'h7F)))
        slot++;
      walk_groups[k] = (walker_node + 34'(128 * k)) * 8 + 34'(slot);
      used[int'(walk_groups[k] & 34'h7F)] = 1'b1;
    end

    // set s full, then the first walk evicts the leaf of group s
    disable_engine();
    configure_memory(4, 40, 5, 20, 100, 1'b0);
    start_session(2, 0);
    mac_line = meta_address(7, group);
    since    = core_cycle;
    write_random(group_line(group, 1));
    settle();
    write_random(group_line(neighbour, 2));
    settle();
    write_random(group_line(walk_groups[0], 0));
    settle();
    if (transfer_time(LOG_AW_START, meta_address(0, group), since) < 0)
      report_error("bench", $sformatf("set %h: the first walk did not evict the leaf of group %0d", set, group));

    // the second walk evicts the MAC line, and the reads follow its AW
    u_memory.b_latency_min = 400;
    u_memory.b_latency_max = 400;
    since = core_cycle;
    write_random(group_line(walk_groups[1], 0));
    for (int guard = 0; guard < 2000 && transfer_time(LOG_AW_START, mac_line, since) < 0; guard++)
      @(posedge clk);
    written = transfer_time(LOG_AW_START, mac_line, since);
    wait_cycles(4);
    u_memory.b_latency_min = 5;
    u_memory.b_latency_max = 20;
    if (written < 0) begin
      report_error("bench", $sformatf("set %h: the second walk did not evict MAC line %0d", set, group));
      return;
    end
    trailing_line = group_line(neighbour, 2);
    read_line(group_line(group, 1));
    read_line(trailing_line);
    wait_quiet();

    b_done   = transfer_time(LOG_B, mac_line, since);
    issued   = transfer_time(LOG_AR_START, data_address(trailing_line), since);
    if (b_done < 0 || issued < 0)
      report_error("bench", $sformatf("set %h: no B for MAC line %0d or no AR for line %0d", set, group, trailing_line));
    else if (issued <= b_done)
      report_error("bench", $sformatf("read of line %0d issued its AR in cycle %0d, before the B of MAC line %0d in cycle %0d ended the walk that evicted it",
                                      trailing_line, issued, group, b_done));
    // every line of the case reads back
    read_line(group_line(group, 1));
    read_line(trailing_line);
    read_line(group_line(walk_groups[1], 0));
    wait_quiet();
    check_memory_image();
    check_sticky(expected_sticky(), "after the MAC-line eviction");
    $display("order: requests behind a MAC-line eviction done, AR %0d cycles after its B", issued - b_done);
  endtask

  // ==========================================================================
  // lmin
  // ==========================================================================

  task automatic lmin_pass(int lmin, int latency);
    bit [33:0] base;
    configure_memory(latency, latency, 5, 20, 100, 1'b0);
    start_session(2, lmin);
    base = 34'(random_upto(1000)) * 8;
    for (int i = 0; i < 96; i++)
      write_random(base + 34'(i));
    wait_quiet();
    for (int i = 0; i < 96; i++)
      read_line(base + 34'(i));
    wait_quiet();
    for (int i = 0; i < 48; i++) begin
      write_random(base + 34'(i));
      read_line(base + 34'(95 - i));
    end
    wait_quiet();
    if (u_scoreboard.verify_max > 7)
      report_error("bench", $sformatf("read_verify_cycles %0d at L_min %0d, the goal is 7 or fewer",
                                      u_scoreboard.verify_max, lmin));
    $display("lmin: L_min %0d, latency %0d, read_verify_cycles %0d over %0d reads", lmin, latency,
             u_scoreboard.verify_max, u_scoreboard.verify_count);
  endtask

  task automatic test_lmin();
    bit [33:0] line;
    lmin_pass(0, 1);
    disable_engine();
    lmin_pass(30, 30);
    disable_engine();

    // above 48 acts as 48, and data far too early fails
    lmin_pass(63, 48);
    line = 34'd40;
    write_random(line);
    wait_quiet();
    u_memory.early_fault[data_address(line)] = 1'b1;
    set_mode(line, MODE_FAIL);
    read_line(line);
    wait_quiet();
    set_mode(line, MODE_PASS);
    read_line(line);
    wait_quiet();
    response_queue_case();
    pad_queue_order();
    check_sticky(expected_sticky(), "after the L_min cases");
  endtask

  // Reads of slots never written are answered without data through the
  // response queue, which pops only in cycles without a verified answer. Reads
  // of the written slot 0 of 32 groups, then of their 224 empty slots, back to
  // back, make the empty answers queue behind the verified ones, two and more
  // deep.
  task automatic response_queue_case();
    bit [33:0] first;
    first = 34'(random_upto(int'((region_lines >> 3) - 33)));
    for (int g = 0; g < 32; g++)
      write_random(group_line(first + 34'(g), 0));
    wait_quiet();
    for (int g = 0; g < 32; g++)
      read_line(group_line(first + 34'(g), 0));
    for (int g = 0; g < 32; g++)
      for (int slot = 1; slot < 8; slot++)
        read_line(group_line(first + 34'(g), slot));
    wait_quiet();
  endtask

  // Reads into an idle pad queue take entries 0, 1, 2 and so on, and their
  // data returns in entry order, at least 20 cycles apart. Writes of the
  // lines from first_write on follow, in order, and each must wait for the
  // read of its line, which is still out when the write before it leaves.
  // A write shares its bucket, line bits 11:0, only with the read of its
  // own line.
  task automatic pad_queue_round(int count, int first_write);
    bit [33:0] base;
    base = ((34'd0 - region_base) & 34'hFFF) + 34'(random_upto(2)) * 4096;
    for (int i = 0; i < count; i++)
      write_random(base + 34'(i));
    wait_quiet();
    u_memory.read_latency_step = 20;
    u_scoreboard.arid_expected   = 0;
    u_scoreboard.arid_order_left = count;
    for (int i = 0; i < count; i++)
      read_line(base + 34'(i));
    for (int i = first_write; i < count; i++)
      write_random(base + 34'(i));
    wait_quiet();
    if (u_scoreboard.arid_order_left != 0)
      report_error("bench", $sformatf("%0d of %0d reads issued no AR", u_scoreboard.arid_order_left,
                                      count));
    u_scoreboard.arid_order_left = 0;
    u_memory.read_latency_step = 0;
    for (int i = 0; i < count; i++)
      read_line(base + 34'(i));
    wait_quiet();
  endtask

  task automatic pad_queue_order();
    configure_memory(300, 300, 5, 20, 100, 1'b1);
    pad_queue_round(64, 0);
    pad_queue_round(128, 64);
    $display("lmin: pad-queue entries in order done");
  endtask

  // ==========================================================================
  // ring
  // ==========================================================================

  task automatic expect_register(bit [7:0] address, bit [31:0] mask, bit [31:0] expected,
                                 string what);
    bit [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
      report_error("bench", $sformatf("register %h reads %h, expected %h (%s)", address,
                                      value & mask, expected & mask, what));
  endtask

  task automatic test_ring();
    bit [31:0] value;
    bit [31:0] values [bit [7:0]];
    bit [33:0] lines [$];
    int        serials [$];
    int        start_edge;

    // identity and unlisted addresses
    expect_register(REG_VERSION, 32'hFFFF_FFFF, VERSION, "version");
    reg_write(8'h04, 32'hDEAD_BEEF);
    reg_write(8'h7E, 32'h1234_5678);
    expect_register(8'h04, 32'hFFFF_FFFF, 32'h0, "unlisted");
    expect_register(8'h7E, 32'hFFFF_FFFF, 32'h0, "unlisted");
    expect_register(8'hFF, 32'hFFFF_FFFF, 32'h0, "unlisted");
    expect_register(8'h26, 32'hFFFF_FFFF, 32'h0, "unlisted");

    // configuration registers read back
    for (int a = 'h08; a <= 'h25; a++) begin
      if (a >= 'h0C && a < 'h10)
        continue;
      values[8'(a)] = random_word();
      reg_write(8'(a), values[8'(a)]);
    end
    for (int a = 'h08; a <= 'h25; a++) begin
      bit [31:0] mask;
      if (a >= 'h0C && a < 'h10)
        continue;
      mask = 32'hFFFF_FFFF;
      if (a == 'h21 || a == 'h23)
        mask = 32'h3;
      if (a == 'h24)
        mask = 32'h7;
      if (a == 'h25)
        mask = 32'h3F;
      if (a < 'h20)
        expect_register(8'(a), 32'hFFFF_FFFF, 32'h0, "write-only key register");
      else
        expect_register(8'(a), mask, values[8'(a)], "configuration");
    end

    // foreign frames and answered frames pass unchanged, back to back
    for (int k = 0; k < 24; k++) begin
      bit [47:0] frame;
      bit [5:0]  destination;
      destination = 6'(random_word());
      if (destination == node_id)
        destination = ~node_id;
      frame[47:32] = {destination, 10'(random_word())};
      frame[31:0]  = random_word();
      if (k % 4 == 3)
        frame = {node_id, 1'b1, 1'b1, REG_REGION, 32'hA5A5_0000 | 32'(k)};
      if (k % 6 == 5)
        frame = {node_id, 1'b0, 1'b0, REG_VERSION, random_word()};
      serials.push_back(u_ring.queue_frame(frame));
    end
    foreach (serials[i]) begin
      bit dropped;
      u_ring.wait_result(serials[i], dropped, value);
      if (dropped)
        report_error("bench", $sformatf("ring frame %0d lost", i));
    end
    expect_register(REG_REGION, 32'hFFFF_FFFF, values[REG_REGION], "answered frames are not executed");

    // accepted load, then a write while the load transfer is busy
    pick_config(3, 0);
    write_config(session_key, session_hash, region_base, meta_base, session_depth, session_lmin);
    u_scoreboard.bready_required = 1'b0;
    u_scoreboard.ready_forbidden = 1'b1;
    open_session();
    begin
      int load_serial;
      int key_serial;
      bit dropped;
      load_serial = u_ring.queue_frame({node_id, 1'b0, 1'b1, REG_LOAD, 32'h1});
      key_serial  = u_ring.queue_frame({node_id, 1'b0, 1'b1, REG_REGION, ~region_base[31:0]});
      u_ring.wait_result(key_serial, dropped, value);
    end
    wait_loaded();
    expect_register(REG_REGION, 32'hFFFF_FFFF, region_base[31:0], "write while a transfer is busy");
    wait_status(32'h1 << ST_RING_REFUSED, 32'h1 << ST_RING_REFUSED, 10, "ring_refused after a write while busy");
    reg_write(REG_CTRL, 32'h1 << 13);
    wait_transfer_idle();
    wait_status(32'h1 << ST_RING_REFUSED, 32'h0, 10, "ring_refused cleared");
    enable_engine();
    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL reads the enable alone");

    for (int k = 0; k < 64; k++)
      lines.push_back(34'(random_upto(int'(region_lines - 1))));
    random_traffic(300, lines, 50, 3);

    // load while enabled is rejected and traffic goes on under the old keys
    for (int i = 0; i < 4; i++)
      reg_write(REG_KEY + 8'(i), ~session_key[32 * i +: 32]);
    reg_write(REG_HPOW, ~session_hash[31:0]);
    wait_transfer_idle();
    reg_write(REG_LOAD, 32'h1);
    wait_transfer_idle();
    sticky_expected |= 32'h1 << ST_LOAD_REJECTED;
    start_edge = int'(u_ring.edge_count);
    wait_status(32'h1 << ST_LOAD_REJECTED, 32'h1 << ST_LOAD_REJECTED, 10, "load_rejected");
    $display("ring: load_rejected shown %0d ring cycles after the transfer ended",
             int'(u_ring.edge_count) - start_edge);
    random_traffic(200, lines, 50, 3);
    wait_quiet();
    for (int k = 0; k < 24; k++)
      write_random(34'(random_upto(int'(region_lines - 1))));
    read_back_all();
    check_sticky(expected_sticky(), "after a load while enabled");

    // sticky clear keeps the engine enabled
    wait_transfer_idle();
    reg_write(REG_CTRL, 32'h0000_1001);
    wait_transfer_idle();
    sticky_expected = '0;
    check_sticky(expected_sticky(), "after clearing load_rejected");

    // range_error shows and clears
    write_random(region_lines + 34'd5);
    wait_quiet();
    check_sticky(expected_sticky(), "after a write out of range");
    reg_write(REG_CTRL, 32'h0000_0401);
    wait_transfer_idle();
    u_scoreboard.expect_range_error = 1'b0;
    check_sticky(expected_sticky(), "after clearing range_error");

    // a load with three of the four key words new is refused by the ring node
    for (int i = 0; i < 3; i++)
      reg_write(REG_KEY + 8'(i), ~session_key[32 * i +: 32]);
    reg_write(REG_LOAD, 32'h1);
    wait_transfer_idle();
    wait_status(32'h1 << ST_RING_REFUSED, 32'h1 << ST_RING_REFUSED, 10, "ring_refused after a load with three new key words");
    wait_status(32'h3, 32'h3, 10, "still enabled with the old keys after a refused load");
    reg_write(REG_CTRL, 32'h0000_2001);
    wait_transfer_idle();
    wait_status(32'h1 << ST_RING_REFUSED, 32'h0, 10, "ring_refused cleared");
    random_traffic(50, lines, 50, 3);
    wait_quiet();

    // load while disabled but not drained is rejected
    u_memory.read_latency_min = 2000;
    u_memory.read_latency_max = 2000;
    foreach (lines[i])
      if (i < 16)
        read_line(lines[i]);
    wait_requests();
    wait_cycles(50);
    reg_write(REG_CTRL, 32'h0);
    wait_transfer_idle();
    for (int i = 0; i < 4; i++)
      reg_write(REG_KEY + 8'(i), ~session_key[32 * i +: 32]);
    reg_write(REG_LOAD, 32'h1);
    wait_transfer_idle();
    sticky_expected |= 32'h1 << ST_LOAD_REJECTED;
    wait_reads();
    u_memory.read_latency_min = 2;
    u_memory.read_latency_max = 40;
    check_sticky(expected_sticky(), "after a load while not drained");

    // status follows the enable within the refresh time
    wait_transfer_idle();
    reg_write(REG_CTRL, 32'h1);
    start_edge = int'(u_ring.edge_count);
    wait_status(32'h1 << ST_ENABLED, 32'h1 << ST_ENABLED, 12, "enabled again");
    $display("ring: enable shown %0d ring cycles after the CTRL write", int'(u_ring.edge_count) - start_edge);
    random_traffic(100, lines, 50, 2);
    wait_quiet();
    read_back_all();
    clear_sticky();
    check_sticky(32'h0, "after clearing all");
  endtask

  // ==========================================================================
  // reset_core
  // ==========================================================================

  task automatic test_reset_core();
    bit [33:0] lines [$];
    bit [33:0] old_lines [$];
    bit [33:0] replay_group;
    bit [33:0] replay_line;
    line_t     saved_data;
    line_t     saved_mac;
    line_t     saved_leaf;
    bit [33:0] last_root_line;
    bit [31:0] status;

    configure_memory(4, 60, 10, 40, 85, 1'b1);
    start_session(3, 0);

    // pre-reset copy of an evicted group
    replay_group = 34'(random_upto(1000));
    replay_line  = group_line(replay_group, 2);
    write_group(replay_group);
    evict_group(replay_group);
    saved_data = u_memory.peek(data_address(replay_line));
    saved_mac  = u_memory.peek(meta_address(7, replay_group));
    saved_leaf = u_memory.peek(meta_address(0, replay_group));

    for (int k = 0; k < 48; k++)
      lines.push_back(34'(random_upto(int'(region_lines - 1))));
    random_traffic(200, lines, 60, 1);
    wait_quiet();
    foreach (u_scoreboard.shadow[line])
      old_lines.push_back(line);

    // reset in mid-traffic
    u_memory.read_latency_min = 40;
    u_memory.read_latency_max = 90;
    random_traffic(200, lines, 50, 0);
    for (int guard = 0; guard < 3000; guard++) begin
      if (u_scoreboard.outstanding.num() >= 4 && requests.size() < 150)
        break;
      @(posedge clk);
    end
    $display("reset_core: reset with %0d reads outstanding at cycle %0d",
             u_scoreboard.outstanding.num(), core_cycle);
    read_line(lines[0]);
    core_reset(16);
    requests.delete();
    read_line(lines[1]);

    // nothing is accepted until a new key is loaded and enabled
    u_ring.wait_edges(20);
    read_status(status);
    if (status[ST_ENABLED] || status[ST_KEY_LOADED] || (status & STICKY_MASK) != 0)
      report_error("bench", $sformatf("STATUS %h after a core reset", status));

    // same bases and depth, so the pre-reset copies land on the same lines
    begin
      bit [33:0] old_region;
      bit [33:0] old_meta;
      old_region  = region_base;
      old_meta    = meta_base;
      pick_config(3, 0);
      region_base = old_region;
      meta_base   = old_meta;
    end
    wait_transfer_idle();
    write_config(session_key, session_hash, region_base, meta_base, session_depth, session_lmin);
    send_load();
    wait_loaded();
    enable_engine();

    // first access under the last root right after the sweep
    last_root_line = (34'd255 << 9) + 34'(random_upto(511));
    read_line(last_root_line);
    write_random(last_root_line);
    read_line(last_root_line);
    wait_reads();

    // every old line reads as never written
    foreach (old_lines[i])
      if (i < 120)
        read_line(old_lines[i]);
    wait_quiet();

    // pre-reset copies replayed over a new write fail
    write_random(replay_line);
    evict_group(replay_group);
    u_memory.poke(data_address(replay_line), saved_data);
    u_memory.poke(meta_address(7, replay_group), saved_mac);
    u_scoreboard.slot_unchecked[replay_line] = 1'b1;
    u_memory.poke(meta_address(0, replay_group), saved_leaf);
    set_group_mode(replay_group, MODE_FAIL);
    read_line(replay_line);
    wait_quiet();

    random_traffic(200, lines, 50, 2);
    wait_quiet();
    read_back_all();
    check_sticky(expected_sticky(), "after the core reset cases",
                 STICKY_MASK & ~(32'h1 << ST_TREE_ERROR));
  endtask

  // ==========================================================================
  // reset_ring
  // ==========================================================================

  task automatic test_reset_ring();
    bit [33:0]  lines [$];
    bit [47:0]  frames [$];
    bit [31:0]  value;
    bit [31:0]  kept [4];
    int         first;
    int         loads;
    bit [127:0] next_key;
    bit [63:0]  next_hash;

    configure_memory(2, 50, 5, 40, 85, 1'b1);
    start_session(2, 0);
    for (int k = 0; k < 48; k++)
      lines.push_back(34'(random_upto(int'(region_lines - 1))));

    // other values in the ring registers catch a spurious load
    for (int i = 0; i < 4; i++) begin
      kept[i] = random_word() & kept_mask(i);
      reg_write(kept_register(i), kept[i]);
    end

    random_traffic(400, lines, 50, 2);
    wait_cycles(150);
    u_ring.pulse_reset(4, frames, first);
    random_traffic(200, lines, 50, 2);
    wait_quiet();
    read_back_all();
    for (int i = 0; i < 4; i++)
      expect_register(kept_register(i), 32'hFFFF_FFFF, kept[i], "kept through a ring reset");
    wait_status(32'h3, 32'h3, 20, "enabled and key loaded after a ring reset");

    // frames right after the release are dropped until the third edge
    frames.delete();
    frames.push_back({node_id, 1'b0, 1'b1, kept_register(0), 32'h1111_1111});
    frames.push_back({node_id, 1'b0, 1'b1, kept_register(1), 32'h2222_2222 & kept_mask(1)});
    frames.push_back({node_id, 1'b0, 1'b1, kept_register(2), 32'h3333_3333 & kept_mask(2)});
    u_ring.pulse_reset(4, frames, first);
    u_ring.wait_edges(6);
    for (int i = 0; i < 3; i++)
      if (u_ring.result_done.exists(first + i) && u_ring.result_dropped[first + i] != (i < 2))
        report_error("bench", $sformatf("frame on edge %0d after the ring reset was %s", i + 1,
                                        (i < 2) ? "executed" : "dropped"));
    expect_register(kept_register(0), 32'hFFFF_FFFF, kept[0], "first edge after the ring reset");
    expect_register(kept_register(1), 32'hFFFF_FFFF, kept[1], "second edge after the ring reset");
    expect_register(kept_register(2), 32'hFFFF_FFFF, 32'h3333_3333 & kept_mask(2),
                    "third edge after the ring reset");

    // a ring reset at each cycle of a load transfer
    loads = 0;
    for (int offset = -1; offset < 14; offset++) begin
      bit [33:0] probe;
      line_t     probe_data;
      probe      = lines[offset + 1];
      probe_data = random_data();
      write_line(probe, probe_data);
      random_traffic(20, lines, 50, 1);
      wait_quiet();
      disable_engine();

      next_key[127:64] = random_wide();
      next_key[63:0]   = random_wide();
      next_hash        = random_wide();
      write_config(next_key, next_hash, region_base, meta_base, session_depth, session_lmin);
      u_scoreboard.bready_required = 1'b0;
      u_ring.frame_then_reset({node_id, 1'b0, 1'b1, REG_LOAD, 32'h1}, offset, 4, first);
      u_ring.wait_edges(4);
      wait_transfer_idle();
      u_ring.wait_edges(12);
      wait_status(32'h0000_001A, 32'h2, 100, "key loaded, sweep and transfer done");
      enable_engine();

      u_scoreboard.probe_active      = 1'b1;
      u_scoreboard.probe_line        = probe;
      u_scoreboard.probe_alternative = '0;
      u_scoreboard.probe_result      = -1;
      read_line(probe);
      wait_reads();
      u_scoreboard.probe_active = 1'b0;
      if (u_scoreboard.probe_result == 1) begin
        loads++;
        session_key  = next_key;
        session_hash = next_hash;
        u_scoreboard.start_session(session_key, session_hash, region_base, meta_base, session_depth);
      end
      // keys in use must match the bench, so force MAC lines and nodes out
      write_random(probe);
      evict_group(34'(probe >> 3));
      read_line(probe);
      wait_quiet();
    end
    $display("reset_ring: %0d of 15 ring resets came after the core took the load", loads);
    random_traffic(100, lines, 50, 2);
    wait_quiet();
    read_back_all();
    check_sticky(expected_sticky(), "after the ring reset cases");
  endtask

  // ==========================================================================
  // reset_both
  // ==========================================================================

  task automatic test_reset_both();
    bit [33:0] lines [$];
    bit [33:0] old_lines [$];
    bit [47:0] frames [$];
    int        first;
    configure_memory(4, 60, 10, 40, 85, 1'b1);
    for (int round = 0; round < 3; round++) begin
      start_session(2 + round, 0);
      lines.delete();
      for (int k = 0; k < 48; k++)
        lines.push_back(34'(random_upto(int'(region_lines - 1))));
      random_traffic(200, lines, 60, 1);
      wait_quiet();
      old_lines.delete();
      foreach (u_scoreboard.shadow[line])
        old_lines.push_back(line);
      random_traffic(150, lines, 50, 0);
      for (int guard = 0; guard < 3000; guard++) begin
        if (u_scoreboard.outstanding.num() >= 3 && requests.size() < 100)
          break;
        @(posedge clk);
      end

      // together, ring first, then core first
      fork
        begin
          if (round == 1)
            wait_cycles(7);
          core_reset(16);
        end
        begin
          if (round == 2)
            u_ring.wait_edges(1);
          u_ring.pulse_reset(4, frames, first);
        end
      join
      requests.delete();
      u_ring.wait_edges(8);

      // full restart under a new key
      start_session(2 + round, 0);
      foreach (old_lines[i])
        if (i < 60)
          read_line(old_lines[i]);
      wait_quiet();
      random_traffic(150, lines, 50, 2);
      wait_quiet();
      read_back_all();
      check_sticky(expected_sticky(), "after both resets");
      disable_engine();
    end
  endtask

  // ==========================================================================
  // Port signature
  // ==========================================================================

  localparam bit [7:0] BEAT_REQUEST  = 8'h01;
  localparam bit [7:0] BEAT_RESPONSE = 8'h02;
  localparam bit [7:0] BEAT_AW       = 8'h03;
  localparam bit [7:0] BEAT_W        = 8'h04;
  localparam bit [7:0] BEAT_B        = 8'h05;
  localparam bit [7:0] BEAT_AR       = 8'h06;
  localparam bit [7:0] BEAT_R        = 8'h07;

  bit [31:0]   crc_table [256];
  bit [31:0]   port_crc       = 32'hFFFF_FFFF;
  int unsigned signed_beats   = 0;
  bit          signing        = 1'b0;
  string       signature_mode = "check";

  `include "mie_port_signatures.svh"

  initial begin
    void'($value$plusargs("port_signature=%s", signature_mode));
    for (int i = 0; i < 256; i++) begin
      bit [31:0] value;
      value = 32'(i);
      repeat (8)
        value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
      crc_table[i] = value;
    end
  end

  // CRC-32 over the beat's channel, core cycle and payload, lowest byte first
  function automatic void sign_beat(bit [7:0] channel, bit [583:0] payload);
    bit [623:0] record;
    record = {payload, 32'(core_cycle), channel};
    for (int i = 0; i < 78; i++)
      port_crc = crc_table[port_crc[7:0] ^ record[8 * i +: 8]] ^ (port_crc >> 8);
    signed_beats++;
    if (signature_mode == "trace")
      $display("PORT BEAT %0d %0d %h", core_cycle, channel, payload);
  endfunction

  // Beats count from the first release of the core reset, so that the state
  // of a gate netlist before reset is never signed
  always @(posedge clk) begin
    if (rst_n)
      signing <= 1'b1;
    if (signing && rst_n) begin
      if (w_req_valid && w_req_ready)
        sign_beat(BEAT_REQUEST, 584'({w_req_write, w_req_tag, w_req_addr, w_req_data}));
      if (w_rsp_valid)
        sign_beat(BEAT_RESPONSE, 584'({w_rsp_fail, w_rsp_tag, w_rsp_data}));
      if (m_axi_awvalid && m_axi_awready)
        sign_beat(BEAT_AW, 584'({m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst,
                                 m_axi_awlock, m_axi_awcache, m_axi_awprot, m_axi_awqos}));
      if (m_axi_wvalid && m_axi_wready)
        sign_beat(BEAT_W, 584'({m_axi_wlast, m_axi_wstrb, m_axi_wdata}));
      if (m_axi_bvalid && m_axi_bready)
        sign_beat(BEAT_B, 584'({m_axi_bid, m_axi_bresp}));
      if (m_axi_arvalid && m_axi_arready)
        sign_beat(BEAT_AR, 584'({m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst,
                                 m_axi_arlock, m_axi_arcache, m_axi_arprot, m_axi_arqos}));
      if (m_axi_rvalid && m_axi_rready)
        sign_beat(BEAT_R, 584'({m_axi_rlast, m_axi_rresp, m_axi_rid, m_axi_rdata}));
    end
  end

  function automatic string run_key();
    return $sformatf("test=%s seed=%0d depth=%0d requests=%0d period_ps=%0d", test_name, seed,
                     depth_option, request_count, int'(period_ns * 1000.0));
  endfunction

  // +port_signature=print or =trace compares nothing, for the generator of
  // the expected signatures and for comparisons between revisions
  task automatic check_port_signature();
    string     key;
    bit [31:0] expected;
    bit [31:0] signature;
    key       = run_key();
    signature = ~port_crc;
    $display("PORT SIGNATURE %s %08h %0d", key, signature, signed_beats);
    if (signature_mode == "print" || signature_mode == "trace")
      return;
    if (signature_mode != "check")
      report_error("signature", $sformatf("unknown mode +port_signature=%s", signature_mode));
    else if (!expected_port_signature(key, expected))
      report_error("signature", $sformatf("no expected port signature for run '%s'", key));
    else if (signature != expected)
      report_error("signature", $sformatf("port signature %08h over %0d beats, expected %08h",
                                          signature, signed_beats, expected));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("depth=%d", depth_option));
    void'($value$plusargs("requests=%d", request_count));
    test_stream           = stream_start(seed, 0);
    driver_stream         = stream_start(seed, 1);
    u_memory.stream_state = stream_start(seed, 2);
    u_ring.stream_state   = stream_start(seed, 3);
    node_id = 6'(1 + (seed * 7) % 62);
    $display("test %s seed %0d node %0d ring phase %0d ps", test_name, seed, node_id, ring_phase_ps);

    // power-up resets, longer than the minimum
    rst_n = 1'b0;
    u_ring.wait_edges(8);
    u_ring.set_reset(1'b1);
    @(posedge clk);
    rst_n <= 1'b1;
    u_ring.wait_edges(4);

    case (test_name)
      "workload":   test_workload();
      "lanes":      test_lanes();
      "wraps":      test_wraps();
      "random":     test_random();
      "tamper":     test_tamper();
      "order":      test_order();
      "lmin":       test_lmin();
      "ring":       test_ring();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      default:      report_error("bench", $sformatf("unknown test %s", test_name));
    endcase

    wait_quiet();
    u_scoreboard.check_drained();
    if (workload_figures) begin
      $display("FIGURE lines_per_kcycle %0d", int'(lines_per_kcycle));
      $display("FIGURE mac_lanes %0d", u_scoreboard.lanes_eight ? 8 : 4);
    end
    if (u_scoreboard.verify_count > 0)
      $display("FIGURE read_verify_cycles %0d", u_scoreboard.verify_max);
    check_port_signature();
    $display("%0d reads, %0d writes, %0d responses (%0d failed), %0d cycles",
             u_scoreboard.accepted_reads, u_scoreboard.accepted_writes, u_scoreboard.responses,
             u_scoreboard.failed_responses, core_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
