// Event dispatch onto the distribution bus

module dtf_dispatch #(
  parameter N_ENGINES = 1
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [3:0]  closed_count,
  input  wire [3:0]  done_count,
  input  wire        done_next,
  input  wire [3:0]  popped_count,
  output reg  [3:0]  started_count,
  input  wire        shadow_valid,
  input  wire [63:0] shadow_word0,
  input  wire [63:0] shadow_word1,
  output wire [2:0]  slot,
  input  wire [4:0]  slot_pos_count,
  input  wire [4:0]  slot_neg_count,
  output wire        pos_read_request,
  output wire [7:0]  pos_read_address,
  input  wire        pos_read_valid,
  input  wire [63:0] pos_read_data,
  output wire        neg_read_request,
  output wire [7:0]  neg_read_address,
  input  wire        neg_read_valid,
  input  wire [63:0] neg_read_data,
  output reg         gate_enable,
  output reg         dist_valid,
  output reg  [1:0]  dist_kind,
  output reg  [7:0]  dist_sel,
  output reg  [4:0]  dist_index,
  output reg  [63:0] dist_data
);

  localparam INTERVAL = 12 / N_ENGINES;

  // A negative is read this many cycles into its interval, so that it is in
  // neg_hold when the next interval starts (three SRAM cycles, one hold cycle).
  localparam READ_AHEAD = INTERVAL - 4;

  localparam IDLE          = 3'd0;
  localparam CONFIG        = 3'd1;
  localparam POSITIVE      = 3'd2;
  localparam NEGATIVE_WAIT = 3'd3;
  localparam NEGATIVE      = 3'd4;
  localparam FINISH        = 3'd5;

  localparam KIND_CONFIG   = 2'd0;
  localparam KIND_POSITIVE = 2'd1;
  localparam KIND_NEGATIVE = 2'd2;
  localparam KIND_END      = 2'd3;

  reg  [2:0]  state;
  reg  [3:0]  event_index;
  reg  [4:0]  pos_total;
  reg  [4:0]  neg_total;
  reg  [4:0]  pos_issued;
  reg  [4:0]  pos_sent;
  reg  [4:0]  neg_issued;
  reg  [4:0]  neg_sent;
  reg  [3:0]  interval_count;
  reg  [7:0]  tile_select;
  reg  [1:0]  tile_third;
  reg  [63:0] word1_hold;
  reg  [63:0] neg_hold;
  wire        dispatch_clk;
  wire        startable;
  wire        start_read;
  wire        negative_slot;
  wire        positives_done;

  assign slot = started_count[2:0];

  // Next event ready and tiles free
  assign startable = (closed_count != started_count) & (done_count == started_count) & shadow_valid;

  // Read the first positive and the first negative in the start cycle
  assign start_read = gate_enable & (state == IDLE) & startable & (slot_pos_count != 5'd0) & (slot_neg_count != 5'd0);

  // Track reads
  assign pos_read_request = start_read | (((state == CONFIG) | (state == POSITIVE)) & (pos_issued != pos_total));
  assign pos_read_address = (state == IDLE) ? {started_count[2:0], 5'd0} : {event_index[2:0], pos_issued};
  assign neg_read_request = start_read | ((state == NEGATIVE) & (neg_issued != neg_total) & (interval_count == READ_AHEAD));
  assign neg_read_address = (state == IDLE) ? {started_count[2:0], 5'd0} : {event_index[2:0], neg_issued};

  // Negatives leave from neg_hold at the start of each interval
  assign negative_slot = (state == NEGATIVE) & (interval_count == 4'd0) & (neg_sent != neg_total);

  // The last positive is on the bus now or was already
  assign positives_done = (pos_sent == pos_total) | (pos_read_valid & (pos_sent + 5'd1 == pos_total));

  // Clock gate enable, woken by the done detector a cycle ahead of done_count
  always @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= startable | done_next | (state != IDLE);
    end
  end

  dtf_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (dispatch_clk)
  );

  // Sequence one event
  always @(posedge dispatch_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      started_count <= 4'd0;
      event_index <= 4'd0;
      pos_total <= 5'd0;
      neg_total <= 5'd0;
      pos_issued <= 5'd0;
      pos_sent <= 5'd0;
      neg_issued <= 5'd0;
      neg_sent <= 5'd0;
      interval_count <= 4'd0;
      tile_select <= 8'd0;
      tile_third <= 2'd0;
      dist_valid <= 1'b0;
      dist_sel <= 8'd0;
    end else begin
      case (state)
        IDLE: begin
          dist_valid <= 1'b0;
          dist_sel <= 8'd0;
          if (startable) begin
            state <= CONFIG;
            started_count <= started_count + 4'd1;
            event_index <= started_count;
            // An event without tracks of one charge forms no pair
            if ((slot_pos_count == 5'd0) | (slot_neg_count == 5'd0)) begin
              pos_total <= 5'd0;
              neg_total <= 5'd0;
            end else begin
              pos_total <= slot_pos_count;
              neg_total <= slot_neg_count;
            end
            pos_issued <= {4'd0, start_read};
            pos_sent <= 5'd0;
            neg_issued <= {4'd0, start_read};
            neg_sent <= 5'd0;
            tile_select <= 8'd1;
            tile_third <= 2'd0;
            dist_valid <= 1'b1;
          end
        end
        CONFIG: begin
          state <= POSITIVE;
          dist_valid <= 1'b1;
          if (pos_read_request) begin
            pos_issued <= pos_issued + 5'd1;
          end
        end
        POSITIVE: begin
          dist_valid <= pos_read_valid;
          dist_sel <= pos_read_valid ? tile_select : 8'd0;
          if (pos_read_request) begin
            pos_issued <= pos_issued + 5'd1;
          end
          if (pos_read_valid) begin
            pos_sent <= pos_sent + 5'd1;
            if (tile_third == 2'd2) begin
              tile_third <= 2'd0;
              tile_select <= {tile_select[6:0], 1'b0};
            end else begin
              tile_third <= tile_third + 2'd1;
            end
          end
          // Start negatives once the previous merge has counted its pops as done
          if (positives_done) begin
            interval_count <= 4'd0;
            if (popped_count == event_index) begin
              state <= NEGATIVE;
            end else begin
              state <= NEGATIVE_WAIT;
            end
          end
        end
        NEGATIVE_WAIT: begin
          dist_valid <= 1'b0;
          dist_sel <= 8'd0;
          if (popped_count == event_index) begin
            state <= NEGATIVE;
            interval_count <= 4'd0;
          end
        end
        NEGATIVE: begin
          dist_sel <= 8'd0;
          if (interval_count == INTERVAL - 1) begin
            interval_count <= 4'd0;
          end else begin
            interval_count <= interval_count + 4'd1;
          end
          if (neg_read_request) begin
            neg_issued <= neg_issued + 5'd1;
          end
          if (negative_slot) begin
            neg_sent <= neg_sent + 5'd1;
          end
          if (neg_sent == neg_total) begin
            state <= FINISH;
            dist_valid <= 1'b1;
          end else begin
            dist_valid <= negative_slot;
          end
        end
        FINISH: begin
          state <= IDLE;
          dist_valid <= 1'b0;
        end
        default: begin
          state <= IDLE;
          dist_valid <= 1'b0;
        end
      endcase
    end
  end

  // Hold the negative read ahead of its interval
  always @(posedge dispatch_clk) begin
    if (neg_read_valid) begin
      neg_hold <= neg_read_data;
    end
  end

  // Bus word contents
  always @(posedge dispatch_clk) begin
    case (state)
      IDLE: begin
        dist_kind <= KIND_CONFIG;
        dist_index <= 5'd0;
        dist_data <= shadow_word0;
        word1_hold <= shadow_word1;
      end
      CONFIG: begin
        dist_kind <= KIND_CONFIG;
        dist_index <= 5'd1;
        dist_data <= word1_hold;
      end
      POSITIVE: begin
        dist_kind <= KIND_POSITIVE;
        dist_index <= pos_sent;
        dist_data <= pos_read_data;
      end
      NEGATIVE: begin
        if (neg_sent == neg_total) begin
          dist_kind <= KIND_END;
          dist_index <= 5'd0;
          dist_data <= 64'd0;
        end else begin
          dist_kind <= KIND_NEGATIVE;
          dist_index <= neg_sent;
          dist_data <= neg_hold;
        end
      end
      default: begin
        dist_kind <= KIND_END;
        dist_index <= 5'd0;
        dist_data <= 64'd0;
      end
    endcase
  end

endmodule
