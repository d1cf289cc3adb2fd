// Spine register stage for one tile column

module dtf_spine_stage #(
  parameter COLUMN = 0
) (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        rst_n_in,
  input  wire        enable_in,
  input  wire        dist_valid_in,
  input  wire [1:0]  dist_kind_in,
  input  wire [7:0]  dist_sel_in,
  input  wire [4:0]  dist_index_in,
  input  wire [63:0] dist_data_in,
  input  wire [7:0]  coll_pop_in,
  output reg         rst_n_out,
  output reg         enable_out,
  output reg         dist_valid_out,
  output reg  [1:0]  dist_kind_out,
  output reg  [7:0]  dist_sel_out,
  output reg  [4:0]  dist_index_out,
  output reg  [63:0] dist_data_out,
  output reg  [7:0]  coll_pop_out,
  input  wire        north_coll_done,
  input  wire        north_coll_valid,
  input  wire [63:0] north_coll_data,
  input  wire        south_coll_done,
  input  wire        south_coll_valid,
  input  wire [63:0] south_coll_data,
  input  wire [7:0]  coll_done_in,
  input  wire        coll_valid_in,
  input  wire [63:0] coll_data_in,
  output reg  [7:0]  coll_done_out,
  output reg         coll_valid_out,
  output reg  [63:0] coll_data_out
);

  wire       stage_clk;
  wire [7:0] coll_done_next;

  // Tile reset and gate enable travel with the bus
  always @(posedge clk) begin
    rst_n_out <= rst_n_in;
    enable_out <= enable_in | ~rst_n_in;
  end

  // Done flags of this column replace the bits from the east
  genvar tile;
  generate
    for (tile = 0; tile < 8; tile = tile + 1) begin : done_bits
      if (tile == COLUMN) begin : north
        assign coll_done_next[tile] = north_coll_done;
      end else if (tile == COLUMN + 4) begin : south
        assign coll_done_next[tile] = south_coll_done;
      end else begin : pass
        assign coll_done_next[tile] = coll_done_in[tile];
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n_out) begin
      coll_done_out <= 8'hff;
    end else begin
      coll_done_out <= coll_done_next;
    end
  end

  dtf_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable_out),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // Outgoing bus and pops
  always @(posedge stage_clk) begin
    if (!rst_n_out) begin
      dist_valid_out <= 1'b0;
      dist_sel_out <= 8'd0;
      coll_pop_out <= 8'd0;
    end else begin
      dist_valid_out <= dist_valid_in;
      dist_sel_out <= dist_sel_in;
      coll_pop_out <= coll_pop_in;
    end
  end

  always @(posedge stage_clk) begin
    dist_kind_out <= dist_kind_in;
    dist_index_out <= dist_index_in;
    dist_data_out <= dist_data_in;
  end

  // Returning answers; an idle tile drives zero data, so the column ORs them
  always @(posedge stage_clk) begin
    if (!rst_n_out) begin
      coll_valid_out <= 1'b0;
      coll_data_out <= 64'd0;
    end else begin
      coll_valid_out <= coll_valid_in | north_coll_valid | south_coll_valid;
      coll_data_out <= coll_data_in | north_coll_data | south_coll_data;
    end
  end

endmodule
