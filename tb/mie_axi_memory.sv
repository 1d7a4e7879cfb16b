// ============================================================================
// mie_axi_memory.sv
// AXI4 slave memory with reordering and latency control
// ============================================================================

module mie_axi_memory
  import mie_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [7:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awlock,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic [3:0]   awqos,
  input  logic         awvalid,
  output logic         awready,

  input  logic [511:0] wdata,
  input  logic [63:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,

  output logic [7:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,

  input  logic [7:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic [3:0]   arqos,
  input  logic         arvalid,
  output logic         arready,

  output logic [7:0]   rid,
  output logic [511:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Read latency counts edges from the AR handshake to the R handshake
  int  read_latency_min = 8;
  int  read_latency_max = 60;
  // Added per unit of a data ARID, so that reads return in entry order
  int  read_latency_step = 0;
  int  lmin             = 0;
  int  b_latency_min    = 40;
  int  b_latency_max    = 40;
  int  ready_percent    = 100;
  bit  write_hold       = 1'b0;   // AWREADY and WREADY low while set
  bit  reorder          = 1'b1;
  // 0 random, 1 at acceptance, 2 at B
  int  commit_mode      = 0;
  // 0 random, 1 at AR, 2 at R
  int  sample_mode      = 0;

  // Random stream, seeded by the bench
  bit [31:0] stream_state = 32'h1;

  // One-shot faults keyed by line address
  bit [1:0] rresp_fault [bit [33:0]];
  bit       rlast_fault [bit [33:0]];
  bit       early_fault [bit [33:0]];
  bit       bresp_fault [bit [33:0]];

  // ==========================================================================
  // Storage and logs
  // ==========================================================================

  line_t memory [bit [33:0]];

  typedef struct {
    longint unsigned cycle;
    bit [33:0]       line;
    bit [7:0]        id;
  } log_entry_t;

  log_entry_t ar_log [$];
  log_entry_t aw_log [$];

  typedef struct {
    bit [7:0]        id;
    bit [33:0]       line;
    longint unsigned ready_at;
    bit              sampled;
    line_t           data;
    bit [1:0]        resp;
    bit              last;
  } read_t;

  typedef struct {
    bit [7:0]        id;
    bit [33:0]       line;
  } address_t;

  typedef struct {
    bit [7:0]        id;
    bit [33:0]       line;
    line_t           data;
    longint unsigned commit_at;
    longint unsigned b_at;
    bit              committed;
    bit [1:0]        resp;
  } write_t;

  read_t    reads [$];
  address_t aw_queue [$];
  line_t    w_queue [$];
  write_t   writes [$];

  longint unsigned cycle        = 0;
  bit              in_reset     = 1'b1;
  int              reset_cycles = 0;
  bit              checking     = 1'b0;
  int              committed_count = 0;

  // ==========================================================================
  // Test access
  // ==========================================================================

  function automatic line_t peek(bit [33:0] line);
    return memory.exists(line) ? memory[line] : '0;
  endfunction

  function automatic void poke(bit [33:0] line, line_t data);
    memory[line] = data;
  endfunction

  function automatic void flip_bit(bit [33:0] line, int position);
    line_t value;
    value = peek(line);
    value[position] = ~value[position];
    memory[line] = value;
  endfunction

  function automatic int pending();
    return reads.size() + aw_queue.size() + w_queue.size() + writes.size() + (rvalid ? 1 : 0);
  endfunction

  function automatic int count_aw(bit [33:0] line, longint unsigned since);
    int count;
    count = 0;
    foreach (aw_log[i])
      if (aw_log[i].line == line && aw_log[i].cycle >= since)
        count++;
    return count;
  endfunction

  function automatic int count_ar(bit [33:0] line, longint unsigned since);
    int count;
    count = 0;
    foreach (ar_log[i])
      if (ar_log[i].line == line && ar_log[i].cycle >= since)
        count++;
    return count;
  endfunction

  // Writes to a line that are accepted but not yet visible in memory
  function automatic int uncommitted(bit [33:0] line);
    int count;
    count = 0;
    foreach (writes[i])
      if (writes[i].line == line && !writes[i].committed)
        count++;
    foreach (aw_queue[i])
      if (aw_queue[i].line == line)
        count++;
    return count;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(stream_range(stream_state, high - low));
  endfunction

  function automatic void error(string message);
    report_error("memory", message);
  endfunction

  // ==========================================================================
  // Protocol checks
  // ==========================================================================

  logic         ar_pending_q;
  logic [72:0]  ar_payload_q;
  logic         aw_pending_q;
  logic [72:0]  aw_payload_q;
  logic         w_pending_q;
  line_t        w_payload_q;
  int           aw_handshakes;
  int           w_handshakes;

  initial begin
    ar_pending_q  = 1'b0;
    ar_payload_q  = '0;
    aw_pending_q  = 1'b0;
    aw_payload_q  = '0;
    w_pending_q   = 1'b0;
    w_payload_q   = '0;
    aw_handshakes = 0;
    w_handshakes  = 0;
  end

  wire [72:0] ar_payload = {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos};
  wire [72:0] aw_payload = {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos};

  task automatic check_address(string channel, bit [7:0] id, bit [39:0] address, bit [7:0] length,
                               bit [2:0] size, bit [1:0] burst, bit lock, bit [3:0] cache,
                               bit [2:0] prot, bit [3:0] qos);
    if (address[5:0] != 6'd0)
      error($sformatf("%s address %h not line aligned", channel, address));
    if (length != 8'd0 || size != 3'd6 || burst != 2'd1)
      error($sformatf("%s burst len %0d size %0d burst %0d, expected one 64-byte INCR beat",
                      channel, length, size, burst));
    if (lock != 1'b0 || cache != 4'b0011 || prot != 3'b000 || qos != 4'd0)
      error($sformatf("%s lock %b cache %b prot %b qos %h", channel, lock, cache, prot, qos));
    if (channel == "AW" && id != 8'd0)
      error($sformatf("AWID %h, expected 0", id));
    if (channel == "AR" && id[7] && id != ARID_META)
      error($sformatf("ARID %h is neither a data ID nor 80", id));
  endtask

  always @(posedge clk) begin
    if (checking && !in_reset) begin
      if (ar_pending_q && (!arvalid || ar_payload != ar_payload_q))
        error("AR changed or dropped before its handshake");
      if (aw_pending_q && (!awvalid || aw_payload != aw_payload_q))
        error("AW changed or dropped before its handshake");
      if (w_pending_q && (!wvalid || wdata != w_payload_q))
        error("W changed or dropped before its handshake");

      if (arvalid)
        check_address("AR", arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos);
      if (awvalid)
        check_address("AW", awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos);
      if (wvalid && (wstrb != '1 || wlast != 1'b1))
        error($sformatf("W strobe %h last %b", wstrb, wlast));

      // AW and W of one write are presented together
      if (awvalid && !aw_pending_q && !(wvalid && w_handshakes == aw_handshakes))
        error("AW presented without its W in the same cycle");
      if (wvalid && !w_pending_q && !(awvalid && w_handshakes == aw_handshakes))
        error("W presented without its AW in the same cycle");
    end
  end

  always @(posedge clk) begin
    if (!rst_n || in_reset) begin
      ar_pending_q  <= 1'b0;
      aw_pending_q  <= 1'b0;
      w_pending_q   <= 1'b0;
      aw_handshakes <= 0;
      w_handshakes  <= 0;
    end else begin
      ar_pending_q  <= arvalid && !arready;
      ar_payload_q  <= ar_payload;
      aw_pending_q  <= awvalid && !awready;
      aw_payload_q  <= aw_payload;
      w_pending_q   <= wvalid && !wready;
      w_payload_q   <= wdata;
      aw_handshakes <= aw_handshakes + ((awvalid && awready) ? 1 : 0);
      w_handshakes  <= w_handshakes + ((wvalid && wready) ? 1 : 0);
    end
  end

  // ==========================================================================
  // Channels
  // ==========================================================================

  initial begin
    awready = 1'b0;
    wready  = 1'b0;
    arready = 1'b0;
    bvalid  = 1'b0;
    bid     = '0;
    bresp   = '0;
    rvalid  = 1'b0;
    rid     = '0;
    rdata   = '0;
    rresp   = '0;
    rlast   = 1'b0;
  end

  task automatic commit_writes();
    foreach (writes[i]) begin
      if (writes[i].committed)
        continue;
      if (writes[i].commit_at > cycle)
        break;
      memory[writes[i].line] = writes[i].data;
      writes[i].committed    = 1'b1;
      committed_count++;
    end
  endtask

  // Oldest entry of its ID that is due at the next edge
  function automatic int choose_read();
    int candidates [$];
    bit seen [bit [7:0]];
    foreach (reads[i]) begin
      if (seen.exists(reads[i].id))
        continue;
      seen[reads[i].id] = 1'b1;
      if (reads[i].ready_at <= cycle + 1)
        candidates.push_back(i);
    end
    if (candidates.size() == 0)
      return -1;
    if (!reorder)
      return candidates[0];
    return candidates[stream_range(stream_state, candidates.size() - 1)];
  endfunction

  bit b_busy;
  bit r_busy;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n) begin
      in_reset     <= 1'b1;
      reset_cycles <= reset_cycles + 1;
      if (reset_cycles >= 8)
        checking <= 1'b1;
      reads.delete();
      aw_queue.delete();
      w_queue.delete();
      writes.delete();
      awready <= 1'b0;
      wready  <= 1'b0;
      arready <= 1'b0;
      bvalid  <= 1'b0;
      rvalid  <= 1'b0;
    end else begin
      in_reset     <= 1'b0;
      reset_cycles <= 0;
    end

    if (rst_n && !in_reset) begin
      // AR
      if (arvalid && arready) begin
        read_t entry;
        int    latency;
        latency = random_range(read_latency_min, read_latency_max);
        if (!arid[7])
          latency += read_latency_step * int'(arid[6:0]);
        if (latency < lmin)
          latency = lmin;
        if (latency < 1)
          latency = 1;
        entry.id       = arid;
        entry.line     = araddr[39:6];
        entry.sampled  = 1'b0;
        entry.data     = '0;
        entry.resp     = 2'b00;
        entry.last     = 1'b1;
        if (early_fault.exists(entry.line)) begin
          latency = 1;
          early_fault.delete(entry.line);
        end
        if (rresp_fault.exists(entry.line)) begin
          entry.resp = rresp_fault[entry.line];
          rresp_fault.delete(entry.line);
        end
        if (rlast_fault.exists(entry.line)) begin
          entry.last = 1'b0;
          rlast_fault.delete(entry.line);
        end
        entry.ready_at = cycle + longint'(latency);
        if (sample_mode == 1 || (sample_mode == 0 && stream_range(stream_state, 1) == 0)) begin
          entry.data    = peek(entry.line);
          entry.sampled = 1'b1;
        end
        reads.push_back(entry);
        ar_log.push_back('{cycle, entry.line, arid});
      end

      // AW and W
      if (awvalid && awready) begin
        aw_queue.push_back('{awid, awaddr[39:6]});
        aw_log.push_back('{cycle, awaddr[39:6], awid});
      end
      if (wvalid && wready)
        w_queue.push_back(wdata);
      while (aw_queue.size() > 0 && w_queue.size() > 0) begin
        write_t          entry;
        address_t        address;
        longint unsigned commit_at;
        address         = aw_queue.pop_front();
        entry.id        = address.id;
        entry.line      = address.line;
        entry.data      = w_queue.pop_front();
        entry.b_at      = cycle + longint'(random_range(b_latency_min, b_latency_max));
        if (entry.b_at < cycle + 1)
          entry.b_at = cycle + 1;
        case (commit_mode)
          1:       commit_at = cycle;
          2:       commit_at = entry.b_at;
          default: commit_at = cycle + longint'(stream_range(stream_state, int'(entry.b_at - cycle)));
        endcase
        entry.commit_at = commit_at;
        entry.committed = 1'b0;
        entry.resp      = 2'b00;
        if (bresp_fault.exists(entry.line)) begin
          entry.resp = 2'b10;
          bresp_fault.delete(entry.line);
        end
        writes.push_back(entry);
      end
      commit_writes();

      // B, in order
      b_busy = bvalid;
      if (bvalid && bready) begin
        void'(writes.pop_front());
        b_busy = 1'b0;
      end
      if (!b_busy) begin
        if (writes.size() > 0 && writes[0].b_at <= cycle + 1) begin
          if (!writes[0].committed) begin
            memory[writes[0].line] = writes[0].data;
            writes[0].committed    = 1'b1;
            committed_count++;
          end
          bvalid <= 1'b1;
          bid    <= writes[0].id;
          bresp  <= writes[0].resp;
        end else begin
          bvalid <= 1'b0;
        end
      end

      // R, reordered across IDs
      r_busy = rvalid;
      if (rvalid && rready)
        r_busy = 1'b0;
      if (!r_busy) begin
        int index;
        index = choose_read();
        if (index >= 0) begin
          read_t entry;
          entry = reads[index];
          reads.delete(index);
          if (!entry.sampled)
            entry.data = peek(entry.line);
          rvalid <= 1'b1;
          rid    <= entry.id;
          rdata  <= entry.data;
          rresp  <= entry.resp;
          rlast  <= entry.last;
        end else begin
          rvalid <= 1'b0;
        end
      end

      awready <= (stream_range(stream_state, 99) < ready_percent) && !write_hold;
      wready  <= (stream_range(stream_state, 99) < ready_percent) && !write_hold;
      arready <= (stream_range(stream_state, 99) < ready_percent);
    end
  end

endmodule
