// ============================================================================
// mie_first_free.v
// Lowest free entry of a 128-entry table
// ============================================================================

module mie_first_free (
    input  wire [127:0] busy,
    output reg  [6:0]   index,
    output wire         any
);

  wire [7:0]  group_free;
  wire [15:0] group_entries [0:7];
  reg  [2:0]  first_group;
  reg  [3:0]  first_entry;
  integer     search;

  genvar k;

  generate
    for (k = 0; k < 8; k = k + 1) begin : free_group
      assign group_entries[k] = ~busy[16 * k +: 16];
      assign group_free[k] = |group_entries[k];
    end
  endgenerate

  // Group first, then entry within it
  always @(*) begin
    first_group = 3'd0;
    for (search = 7; search >= 0; search = search - 1)
      if (group_free[search])
        first_group = search[2:0];
  end

  always @(*) begin
    first_entry = 4'd0;
    for (search = 15; search >= 0; search = search - 1)
      if (group_entries[first_group][search])
        first_entry = search[3:0];
  end

  always @(*) begin
    index = {first_group, first_entry};
  end

  assign any = |group_free;

endmodule
