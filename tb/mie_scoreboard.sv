// ============================================================================
// mie_scoreboard.sv
// Expected lines, responses and memory image checks
// ============================================================================

module mie_scoreboard
  import mie_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         w_req_valid,
  input  logic         w_req_ready,
  input  logic         w_req_write,
  input  logic [39:0]  w_req_addr,
  input  logic [7:0]   w_req_tag,
  input  logic [511:0] w_req_data,

  input  logic         w_rsp_valid,
  input  logic [7:0]   w_rsp_tag,
  input  logic [511:0] w_rsp_data,
  input  logic         w_rsp_fail,

  input  logic         awvalid,
  input  logic         awready,
  input  logic [39:0]  awaddr,
  input  logic         wvalid,
  input  logic         wready,
  input  logic [511:0] wdata,
  input  logic         bvalid,
  input  logic         bready,
  input  logic         arvalid,
  input  logic         arready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arid,
  input  logic         rvalid,
  input  logic         rready,
  input  logic [7:0]   rid
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Session
  // ==========================================================================

  localparam int MODE_PASS  = 0;
  localparam int MODE_FAIL  = 1;
  localparam int MODE_MAYBE = 2;

  bit              session_open = 1'b0;
  bit [127:0]      key          = '0;
  hpow_t           hpow;
  bit [33:0]       region_base  = '0;
  bit [33:0]       meta_base    = '0;
  int              depth        = 1;
  bit [33:0]       region_lines = 34'd2048;

  // Per line: accepted data versions, latest first in shadow
  line_t           shadow [bit [33:0]];
  int              versions [bit [33:0]];
  line_t           version_data [bit [63:0]];
  bit [55:0]       version_mac [bit [63:0]];
  int              data_seen [bit [33:0]];
  int              slot_seen [bit [33:0]];
  int              line_mode [bit [33:0]];

  // Slots the test has tampered with, skipped until they hold a valid MAC again
  bit              slot_unchecked [bit [33:0]];

  // Per node: memory writes this session and the last image written
  int              node_writes [bit [39:0]];
  line_t           node_image [bit [39:0]];

  // Expected sticky status
  bit              expect_range_error = 1'b0;

  // Probe: a read whose answer may be either of two lines
  bit              probe_active = 1'b0;
  bit [33:0]       probe_line   = '0;
  line_t           probe_alternative = '0;
  int              probe_result = -1;

  // Checks the test switches
  bit              ready_forbidden = 1'b1;
  bit              bready_required = 1'b0;
  bit              lanes_eight     = 1'b0;

  // Counters for the figures
  int              accepted_reads   = 0;
  int              accepted_writes  = 0;
  int              responses        = 0;
  int              failed_responses = 0;
  int              data_writes_out  = 0;
  int              verify_max       = 0;
  int              verify_count     = 0;
  longint unsigned response_times [$];
  longint unsigned write_out_times [$];

  function automatic void error(string message);
    report_error("scoreboard", message);
  endfunction

  function automatic bit [63:0] version_key(bit [33:0] line, int version);
    return {line, 30'(version)};
  endfunction

  function automatic bit [39:0] node_key(int level, bit [33:0] index);
    return {3'(level), 3'b000, index};
  endfunction

  function automatic void start_session(bit [127:0] new_key, bit [63:0] hash_key,
                                        bit [33:0] new_region, bit [33:0] new_meta,
                                        int new_depth);
    session_open = 1'b1;
    key          = new_key;
    hpow         = hash_powers(hash_key);
    region_base  = new_region;
    meta_base    = new_meta;
    depth        = (new_depth < 1) ? 1 : ((new_depth > 7) ? 7 : new_depth);
    region_lines = 34'd256 << (3 * depth);
    shadow.delete();
    versions.delete();
    version_data.delete();
    version_mac.delete();
    data_seen.delete();
    slot_seen.delete();
    line_mode.delete();
    slot_unchecked.delete();
    r_cycles.delete();
    node_writes.delete();
    node_image.delete();
    expect_range_error = 1'b0;
  endfunction

  function automatic void end_session();
    session_open = 1'b0;
    outstanding.delete();
    ar_lines.delete();
    r_cycles.delete();
    aw_lines.delete();
    w_lines.delete();
    reads_in_flight.delete();
    writes_in_flight.delete();
    b_lines.delete();
    b_data.delete();
  endfunction

  // ==========================================================================
  // Addresses
  // ==========================================================================

  localparam int KIND_NONE    = -1;
  localparam int KIND_LINE    = 8;
  localparam int KIND_MACLINE = 7;

  typedef struct {
    int        kind;
    bit [33:0] index;
  } place_t;

  function automatic bit [33:0] line_of(bit [39:0] address);
    return address[39:6] - region_base;
  endfunction

  function automatic bit [33:0] address_line(bit [33:0] line);
    return line + region_base;
  endfunction

  function automatic bit [33:0] meta_line(int level, bit [33:0] index);
    if (level == KIND_MACLINE)
      return meta_base + index;
    return meta_base + node_offset(level) + index;
  endfunction

  // Data line, MAC line, node level 0 to 6, or none
  function automatic place_t classify(bit [33:0] line);
    place_t    place;
    bit [33:0] offset;
    place.kind  = KIND_NONE;
    place.index = '0;
    if (line - region_base < region_lines) begin
      place.kind  = KIND_LINE;
      place.index = line - region_base;
      return place;
    end
    offset = line - meta_base;
    if (offset < (region_lines >> 3)) begin
      place.kind  = KIND_MACLINE;
      place.index = offset;
      return place;
    end
    for (int level = 0; level < depth; level++) begin
      if (offset >= node_offset(level) && offset - node_offset(level) < (region_lines >> (3 * level + 3))) begin
        place.kind  = level;
        place.index = offset - node_offset(level);
        return place;
      end
    end
    return place;
  endfunction

  function automatic bit is_data_line(bit [33:0] line);
    place_t place;
    place = classify(line);
    return place.kind == KIND_LINE;
  endfunction

  function automatic string place_name(place_t place);
    case (place.kind)
      KIND_LINE:    return $sformatf("data line %0d", place.index);
      KIND_MACLINE: return $sformatf("MAC line %0d", place.index);
      KIND_NONE:    return "no protected or metadata line";
      default:      return $sformatf("node (%0d, %0d)", place.kind, place.index);
    endcase
  endfunction

  // ==========================================================================
  // Requests
  // ==========================================================================

  typedef struct {
    bit [33:0]       line;
    bit              in_range;
    line_t           data;
    int              mode;
    bit              probe;
    bit              expects_data;
    longint unsigned cycle;
  } read_t;

  read_t outstanding [bit [7:0]];

  function automatic int line_mode_of(bit [33:0] line);
    return line_mode.exists(line) ? line_mode[line] : MODE_PASS;
  endfunction

  function automatic bit [55:0] mac_of(bit [33:0] line, int version);
    bit [63:0] index;
    index = version_key(line, version);
    if (!version_mac.exists(index))
      version_mac[index] = data_mac(key, hpow, version_data[index], 56'(version), line);
    return version_mac[index];
  endfunction

  task automatic take_request();
    bit [33:0] line;
    line = line_of(w_req_addr);
    if (!session_open) begin
      error($sformatf("request accepted outside a session, address %h", w_req_addr));
      return;
    end
    if (w_req_write) begin
      accepted_writes++;
      if (line >= region_lines) begin
        expect_range_error = 1'b1;
        return;
      end
      versions[line]                                 = versions.exists(line) ? versions[line] + 1 : 1;
      version_data[version_key(line, versions[line])] = w_req_data;
      shadow[line]                                   = w_req_data;
    end else begin
      read_t entry;
      accepted_reads++;
      if (outstanding.exists(w_req_tag))
        error($sformatf("tag %h reused while outstanding", w_req_tag));
      entry.line         = line;
      entry.in_range     = line < region_lines;
      entry.data         = shadow.exists(line) ? shadow[line] : '0;
      entry.mode         = entry.in_range ? line_mode_of(line) : MODE_FAIL;
      entry.probe        = probe_active && line == probe_line;
      entry.expects_data = entry.in_range && versions.exists(line) && entry.mode == MODE_PASS;
      entry.cycle        = core_cycle;
      if (entry.probe)
        entry.expects_data = 1'b0;
      outstanding[w_req_tag] = entry;
    end
  endtask

  task automatic take_response();
    read_t entry;
    if (!outstanding.exists(w_rsp_tag)) begin
      error($sformatf("response with tag %h that no read awaits", w_rsp_tag));
      return;
    end
    entry = outstanding[w_rsp_tag];
    outstanding.delete(w_rsp_tag);
    responses++;
    response_times.push_back(core_cycle);
    if (w_rsp_fail)
      failed_responses++;

    if (entry.probe) begin
      if (w_rsp_fail)
        error($sformatf("probe read of line %0d failed", entry.line));
      else if (w_rsp_data == entry.data)
        probe_result = 0;
      else if (w_rsp_data == probe_alternative)
        probe_result = 1;
      else
        error($sformatf("probe read of line %0d returned neither candidate", entry.line));
    end else begin
      bit fail_ok;
      bit pass_ok;
      fail_ok = w_rsp_fail && w_rsp_data == '0;
      pass_ok = !w_rsp_fail && w_rsp_data == entry.data;
      case (entry.mode)
        MODE_PASS:
          if (!pass_ok)
            error($sformatf("read tag %h line %0d (accepted cycle %0d): fail %b data %h, expected fail 0 data %h",
                            w_rsp_tag, entry.line, entry.cycle, w_rsp_fail, w_rsp_data, entry.data));
        MODE_FAIL:
          if (!fail_ok)
            error($sformatf("read tag %h line %0d (accepted cycle %0d): fail %b data %h, expected fail 1 and zeros",
                            w_rsp_tag, entry.line, entry.cycle, w_rsp_fail, w_rsp_data));
        default:
          if (!fail_ok && !pass_ok)
            error($sformatf("read tag %h line %0d (accepted cycle %0d): fail %b data %h, expected a pass with %h or a fail",
                            w_rsp_tag, entry.line, entry.cycle, w_rsp_fail, w_rsp_data, entry.data));
      endcase
    end

    // R handshake to response, first R of the line since the read was accepted
    if (entry.expects_data && !w_rsp_fail) begin
      int index;
      index = -1;
      if (r_cycles.exists(entry.line))
        foreach (r_cycles[entry.line][i])
          if (r_cycles[entry.line][i] >= entry.cycle) begin
            index = i;
            break;
          end
      if (index >= 0) begin
        int span;
        span = int'(core_cycle - r_cycles[entry.line][index]);
        r_cycles[entry.line].delete(index);
        verify_count++;
        if (span > verify_max)
          verify_max = span;
      end else begin
        error($sformatf("read of line %0d answered with data that never came from memory", entry.line));
      end
    end
  endtask

  // ==========================================================================
  // Memory transfers
  // ==========================================================================

  bit [33:0]       aw_lines [$];
  line_t           w_lines [$];
  bit [33:0]       ar_lines [bit [7:0]][$];
  longint unsigned r_cycles [bit [33:0]][$];

  // Same-line order: data reads from AR to R, data writes from AW to B
  int              reads_in_flight [bit [33:0]];
  int              writes_in_flight [bit [33:0]];
  bit [33:0]       b_lines [$];
  bit              b_data [$];

  // Data ARIDs from an idle pad queue, lowest entry first
  int              arid_order_left = 0;
  int              arid_expected   = 0;

  task automatic check_read_address(bit [33:0] address, bit [7:0] id);
    place_t place;
    bit     allowed;
    place = classify(address);
    allowed = 1'b0;
    case (place.kind)
      KIND_NONE:
        allowed = 1'b0;
      KIND_LINE:
        allowed = versions.exists(place.index) || (probe_active && place.index == probe_line);
      KIND_MACLINE: begin
        for (int i = 0; i < 8; i++)
          if (versions.exists({place.index[30:0], 3'(i)}))
            allowed = 1'b1;
      end
      default:
        allowed = node_writes.exists(node_key(place.kind, place.index));
    endcase
    if (!allowed)
      error($sformatf("AR %h for %s, which was never written in this session",
                      {address, 6'd0}, place_name(place)));
    if ((place.kind == KIND_LINE) != (id[7] == 1'b0))
      error($sformatf("AR ID %h for %s", id, place_name(place)));
  endtask

  task automatic take_data_ar(bit [33:0] line, bit [7:0] id);
    if (writes_in_flight.exists(line) && writes_in_flight[line] > 0)
      error($sformatf("AR of data line %0d while a write of it is outstanding", line));
    if (arid_order_left > 0) begin
      if (int'(id) != arid_expected)
        error($sformatf("AR of data line %0d with ID %h, expected the lowest free entry %h", line, id,
                        arid_expected));
      arid_expected++;
      arid_order_left--;
    end
    ar_lines[id].push_back(line);
    reads_in_flight[line] = reads_in_flight.exists(line) ? reads_in_flight[line] + 1 : 1;
  endtask

  task automatic check_written_line(bit [33:0] address, line_t data);
    place_t place;
    place = classify(address);
    case (place.kind)
      KIND_NONE:
        error($sformatf("write to %h, %s", {address, 6'd0}, place_name(place)));
      KIND_LINE:
        check_data_line(place.index, data);
      KIND_MACLINE:
        check_mac_line(place.index, data);
      default:
        check_node(place.kind, place.index, data);
    endcase
  endtask

  task automatic check_data_line(bit [33:0] line, line_t data);
    int from;
    int found;
    data_writes_out++;
    write_out_times.push_back(core_cycle);
    if (!versions.exists(line)) begin
      error($sformatf("memory write of data line %0d that was never written", line));
      return;
    end
    from  = data_seen.exists(line) ? data_seen[line] : 1;
    found = 0;
    for (int v = from; v <= versions[line]; v++)
      if (version_data[version_key(line, v)] == data) begin
        found = v;
        break;
      end
    if (found == 0)
      error($sformatf("memory write of data line %0d holds none of its writes from version %0d on",
                      line, from));
    else
      data_seen[line] = found;
  endtask

  task automatic check_mac_line(bit [33:0] group, line_t data);
    for (int i = 0; i < 8; i++) begin
      bit [33:0] line;
      bit [63:0] slot;
      int        from;
      int        found;
      line = {group[30:0], 3'(i)};
      slot = data[64 * i +: 64];
      if (slot[63:56] != 8'h00)
        error($sformatf("MAC line %0d slot %0d top byte %h", group, i, slot[63:56]));
      from  = slot_seen.exists(line) ? slot_seen[line] : 0;
      found = -1;
      if (from == 0 && slot[55:0] == '0)
        found = 0;
      if (versions.exists(line))
        for (int v = (from < 1) ? 1 : from; v <= versions[line]; v++)
          if (mac_of(line, v) == slot[55:0]) begin
            found = v;
            break;
          end
      if (found >= 0) begin
        slot_seen[line] = found;
        if (slot_unchecked.exists(line))
          slot_unchecked.delete(line);
      end else if (!slot_unchecked.exists(line)) begin
        error($sformatf("MAC line %0d slot %0d holds %h, the MAC of no write of line %0d from version %0d on",
                        group, i, slot[55:0], line, from));
      end
    end
  endtask

  task automatic check_node(int level, bit [33:0] index, line_t data);
    bit [39:0] node;
    int        writes;
    bit [55:0] expected;
    node   = node_key(level, index);
    writes = node_writes.exists(node) ? node_writes[node] + 1 : 1;
    node_writes[node] = writes;
    if (data[511:504] != 8'h00)
      error($sformatf("node (%0d, %0d) top byte %h", level, index, data[511:504]));
    for (int i = 0; i < 8; i++) begin
      bit [55:0] counter;
      bit [33:0] child;
      counter = data[56 * i +: 56];
      child   = {index[30:0], 3'(i)};
      if (level == 0) begin
        int limit;
        limit = versions.exists(child) ? versions[child] : 0;
        if (counter > 56'(limit))
          error($sformatf("node (0, %0d) counter %0d is %0d, above the %0d writes of line %0d",
                          index, i, counter, limit, child));
      end else begin
        bit [39:0] below;
        int        count;
        below = node_key(level - 1, child);
        count = node_writes.exists(below) ? node_writes[below] : 0;
        if (counter != 56'(count) && counter != 56'(count + 1))
          error($sformatf("node (%0d, %0d) counter %0d is %0d, node (%0d, %0d) was written %0d times",
                          level, index, i, counter, level - 1, child, count));
      end
      if (node_image.exists(node) && counter < node_image[node][56 * i +: 56])
        error($sformatf("node (%0d, %0d) counter %0d went back from %0d to %0d", level, index, i,
                        node_image[node][56 * i +: 56], counter));
    end
    node_image[node] = data;
    expected = node_mac(key, hpow, data, level, 56'(writes), index);
    if (data[503:448] != expected)
      error($sformatf("node (%0d, %0d) MAC %h, expected %h under parent counter %0d", level, index,
                      data[503:448], expected, writes));
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  int  reset_low     = 0;
  int  out_of_reset  = 0;
  bit  rready_before = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_low    <= reset_low + 1;
      out_of_reset <= 0;
      if (reset_low == 8)
        end_session();
      if (reset_low >= 8) begin
        if (w_req_ready || w_rsp_valid || awvalid || wvalid || arvalid || bready || rready)
          error($sformatf("outputs active in reset: ready %b rsp %b aw %b w %b ar %b bready %b rready %b",
                          w_req_ready, w_rsp_valid, awvalid, wvalid, arvalid, bready, rready));
      end
    end else begin
      reset_low    <= 0;
      out_of_reset <= out_of_reset + 1;
    end
  end

  bit seen_reset = 1'b0;

  always @(posedge clk) begin
    bit checking;
    if (reset_low >= 8)
      seen_reset = 1'b1;
    checking = seen_reset && (rst_n || reset_low < 8);

    if (checking) begin
      if (rst_n && ready_forbidden && w_req_ready)
        error("w_req_ready high before the engine was enabled");
      if (rst_n && bready_required && !bready)
        error("m_axi_bready low while the engine runs");
      if (out_of_reset > 4 && rready && rready_before)
        lanes_eight = 1'b1;

      if (w_req_valid && w_req_ready)
        take_request();

      if (w_rsp_valid)
        take_response();

      if (arvalid && arready) begin
        check_read_address(araddr[39:6], arid);
        if (!arid[7])
          take_data_ar(line_of(araddr), arid);
      end

      if (rvalid && rready && !rid[7]) begin
        if (ar_lines.exists(rid) && ar_lines[rid].size() > 0) begin
          bit [33:0] line;
          line = ar_lines[rid].pop_front();
          r_cycles[line].push_back(core_cycle);
          reads_in_flight[line]--;
        end else begin
          error($sformatf("R with ID %h that no AR awaits", rid));
        end
      end

      if (awvalid && is_data_line(awaddr[39:6])) begin
        bit [33:0] line;
        line = line_of(awaddr);
        if (reads_in_flight.exists(line) && reads_in_flight[line] > 0)
          error($sformatf("AW of data line %0d while a read of it is outstanding", line));
      end

      if (bvalid && bready && b_lines.size() > 0) begin
        bit [33:0] line;
        line = b_lines.pop_front();
        if (b_data.pop_front())
          writes_in_flight[line]--;
      end

      if (awvalid && awready) begin
        bit [33:0] line;
        line = line_of(awaddr);
        aw_lines.push_back(awaddr[39:6]);
        b_lines.push_back(line);
        b_data.push_back(is_data_line(awaddr[39:6]));
        if (is_data_line(awaddr[39:6]))
          writes_in_flight[line] = writes_in_flight.exists(line) ? writes_in_flight[line] + 1 : 1;
      end
      if (wvalid && wready)
        w_lines.push_back(wdata);
      while (aw_lines.size() > 0 && w_lines.size() > 0)
        check_written_line(aw_lines.pop_front(), w_lines.pop_front());
    end
    rready_before = rst_n && rready;
  end

  // ==========================================================================
  // End checks
  // ==========================================================================

  task automatic check_drained();
    foreach (outstanding[tag])
      error($sformatf("read tag %h of line %0d (accepted cycle %0d) never answered", tag,
                      outstanding[tag].line, outstanding[tag].cycle));
  endtask

endmodule
