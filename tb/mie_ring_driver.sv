// ============================================================================
// mie_ring_driver.sv
// Register ring master and frame checker
// ============================================================================

module mie_ring_driver
  import mie_tb_pkg::*;
(
  input  logic        ring_clk,
  output logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [47:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [47:0] ring_out_data,
  input  logic [5:0]  node_id
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Frames
  // ==========================================================================

  function automatic bit [47:0] make_frame(bit [5:0] destination, bit response, bit write,
                                           bit [7:0] address, bit [31:0] data);
    return {destination, response, write, address, data};
  endfunction

  typedef struct {
    longint unsigned due;
    bit [47:0]       frame;
    bit              executed_read;
    bit              optional;
    int              serial;
  } expect_t;

  typedef struct {
    bit [47:0] frame;
    int        serial;
  } send_t;

  send_t           send_queue [$];
  expect_t         expected [$];
  int              in_flight [$];
  bit [31:0]       result_data [int];
  bit              result_done [int];
  bit              result_dropped [int];
  int              next_serial = 0;

  longint unsigned edge_count      = 0;
  longint unsigned assert_edge     = 0;
  longint unsigned release_edge    = 0;
  bit              low_before      = 1'b0;
  int              low_edges       = 0;
  bit              checking        = 1'b0;
  int              frames_out      = 0;
  int              frames_dropped  = 0;
  bit [31:0]       stream_state    = 32'h1;

  initial begin
    ring_rst_n    = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  end

  function automatic void error(string message);
    report_error("ring", message);
  endfunction

  // ==========================================================================
  // Sender
  // ==========================================================================

  bit direct_drive = 1'b0;

  // The tasks below change the inputs 1 ns after the edge. Changed at the edge
  // itself, the sign-off command's gate simulation, which drives the flattened
  // netlist's registers from a copy of ring_clk, let them take the new value
  // at that edge.
  localparam realtime drive_delay = 1.0;

  always @(posedge ring_clk) begin
    if (!direct_drive) begin
      if (send_queue.size() > 0) begin
        send_t item;
        item = send_queue.pop_front();
        ring_in_valid <= 1'b1;
        ring_in_data  <= item.frame;
        in_flight.push_back(item.serial);
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data  <= 48'(stream_wide(stream_state));
      end
    end
  end

  // ==========================================================================
  // Checker
  // ==========================================================================

  task automatic close_result(int serial, bit dropped, bit [31:0] data);
    if (serial < 0)
      return;
    result_done[serial]    = 1'b1;
    result_dropped[serial] = dropped;
    result_data[serial]    = data;
    if (dropped)
      frames_dropped++;
  endtask

  always @(posedge ring_clk) begin
    longint unsigned edge_now;
    edge_now = edge_count + 1;
    edge_count <= edge_now;

    // Reset edges
    if (!ring_rst_n) begin
      if (!low_before) begin
        assert_edge = edge_now;
        foreach (expected[i])
          expected[i].optional = 1'b1;
      end
      low_edges++;
      if (low_edges >= 3)
        checking = 1'b1;
      low_before = 1'b1;
    end else begin
      if (low_before)
        release_edge = edge_now;
      low_before = 1'b0;
      low_edges  = 0;
    end

    // Frame taken at this edge
    if (ring_in_valid) begin
      int      serial;
      bit      dropped;
      bit      maybe;
      expect_t item;
      serial = (in_flight.size() > 0) ? in_flight.pop_front() : -1;
      maybe    = !ring_rst_n && edge_now < assert_edge + 2;
      dropped  = (!ring_rst_n && !maybe) || (ring_rst_n && edge_now < release_edge + 2);
      if (dropped) begin
        close_result(serial, 1'b1, '0);
      end else begin
        item.due           = edge_now + 2;
        item.frame         = ring_in_data;
        item.executed_read = 1'b0;
        item.optional      = maybe;
        item.serial      = serial;
        if (ring_in_data[47:42] == node_id && !ring_in_data[41]) begin
          item.frame[41]     = 1'b1;
          item.executed_read = !ring_in_data[40];
        end
        expected.push_back(item);
      end
    end

    // Frames due before this edge
    while (expected.size() > 0 && expected[0].due < edge_now) begin
      expect_t item;
      item = expected.pop_front();
      if (!item.optional)
        error($sformatf("frame %h did not leave the node", item.frame));
      close_result(item.serial, 1'b1, '0);
    end

    // Frame leaving at this edge
    if (ring_out_valid && checking) begin
      if (expected.size() > 0 && expected[0].due == edge_now) begin
        expect_t item;
        item = expected.pop_front();
        if (item.executed_read ? (ring_out_data[47:32] != item.frame[47:32])
                               : (ring_out_data != item.frame))
          error($sformatf("frame out %h, expected %h%s", ring_out_data, item.frame,
                          item.executed_read ? " (read, data free)" : ""));
        frames_out++;
        close_result(item.serial, 1'b0, ring_out_data[31:0]);
      end else begin
        error($sformatf("unexpected frame out %h", ring_out_data));
      end
    end else if (expected.size() > 0 && expected[0].due == edge_now) begin
      expect_t item;
      item = expected.pop_front();
      if (!item.optional && checking)
        error($sformatf("frame %h missing two cycles after it entered", item.frame));
      close_result(item.serial, 1'b1, '0);
    end
  end

  // ==========================================================================
  // Master tasks
  // ==========================================================================

  function automatic int queue_frame(bit [47:0] frame);
    int serial;
    serial = next_serial;
    next_serial++;
    send_queue.push_back('{frame, serial});
    return serial;
  endfunction

  task automatic wait_edges(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_result(int serial, output bit dropped, output bit [31:0] data);
    int guard;
    guard = 0;
    while (!result_done.exists(serial)) begin
      @(posedge ring_clk);
      guard++;
      if (guard > 1000) begin
        error($sformatf("frame %0d never completed", serial));
        dropped = 1'b1;
        data    = '0;
        return;
      end
    end
    dropped = result_dropped[serial];
    data    = result_data[serial];
  endtask

  task automatic write_register(bit [7:0] address, bit [31:0] data);
    int        serial;
    bit        dropped;
    bit [31:0] value;
    serial = queue_frame(make_frame(node_id, 1'b0, 1'b1, address, data));
    wait_result(serial, dropped, value);
    if (dropped)
      error($sformatf("register write %h dropped", address));
  endtask

  // Frames back to back, one per edge, then every answer
  task automatic write_registers(bit [7:0] addresses [$], bit [31:0] values [$]);
    int        serials [$];
    bit        dropped;
    bit [31:0] value;
    foreach (addresses[i])
      serials.push_back(queue_frame(make_frame(node_id, 1'b0, 1'b1, addresses[i], values[i])));
    foreach (serials[i]) begin
      wait_result(serials[i], dropped, value);
      if (dropped)
        error($sformatf("register write %h dropped", addresses[i]));
    end
  endtask

  task automatic read_register(bit [7:0] address, output bit [31:0] data);
    int serial;
    bit dropped;
    serial = queue_frame(make_frame(node_id, 1'b0, 1'b0, address, '0));
    wait_result(serial, dropped, data);
    if (dropped)
      error($sformatf("register read %h dropped", address));
  endtask

  // Reset low for some edges, then frames taken at the first edges after release
  task automatic pulse_reset(int low_cycles, bit [47:0] frames [$], output int first_serial);
    while (send_queue.size() > 0 || in_flight.size() > 0)
      @(posedge ring_clk);
    direct_drive = 1'b1;
    @(posedge ring_clk);
    ring_in_valid <= #(drive_delay) 1'b0;
    ring_rst_n    <= #(drive_delay) 1'b0;
    repeat (low_cycles) @(posedge ring_clk);
    ring_rst_n     <= #(drive_delay) 1'b1;
    first_serial = next_serial;
    foreach (frames[i]) begin
      ring_in_valid <= #(drive_delay) 1'b1;
      ring_in_data  <= #(drive_delay) frames[i];
      in_flight.push_back(next_serial);
      next_serial++;
      @(posedge ring_clk);
    end
    ring_in_valid <= #(drive_delay) 1'b0;
    direct_drive = 1'b0;
  endtask

  // A frame, then the reset asserted offset edges after the edge that takes it
  task automatic frame_then_reset(bit [47:0] frame, int offset, int low_cycles,
                                  output int serial);
    while (send_queue.size() > 0 || in_flight.size() > 0)
      @(posedge ring_clk);
    direct_drive = 1'b1;
    @(posedge ring_clk);
    serial = next_serial;
    next_serial++;
    in_flight.push_back(serial);
    ring_in_valid <= #(drive_delay) 1'b1;
    ring_in_data  <= #(drive_delay) frame;
    if (offset < 0)
      ring_rst_n <= #(drive_delay) 1'b0;
    @(posedge ring_clk);
    ring_in_valid <= #(drive_delay) 1'b0;
    for (int i = 0; i < offset; i++)
      @(posedge ring_clk);
    ring_rst_n <= #(drive_delay) 1'b0;
    repeat (low_cycles) @(posedge ring_clk);
    ring_rst_n <= #(drive_delay) 1'b1;
    direct_drive = 1'b0;
  endtask

  task automatic set_reset(bit value);
    @(posedge ring_clk);
    ring_rst_n <= #(drive_delay) value;
  endtask

endmodule
