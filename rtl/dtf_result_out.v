// Result slot reader and output link

module dtf_result_out (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [3:0]  merged_count,
  output reg  [3:0]  sent_count,
  output wire [2:0]  slot,
  input  wire [3:0]  slot_pairs,
  output wire        read_request,
  output wire [6:0]  read_address,
  input  wire        read_grant,
  input  wire        read_valid,
  input  wire [63:0] read_data,
  input  wire        res_ready,
  output wire        res_valid,
  output wire        res_last,
  output wire [63:0] res_data
);

  localparam FIFO_DEPTH = 4;

  reg         rst_local_n;
  reg         gate_enable;
  reg         active;
  reg  [3:0]  word;
  reg  [3:0]  last_word;
  reg  [2:0]  granted_total;
  reg  [2:0]  popped_total;
  reg  [2:0]  issue_valid;
  reg  [2:0]  issue_last;
  reg         transport_valid;
  reg         transport_last;
  reg  [63:0] transport_data;
  wire [FIFO_DEPTH-1:0] fifo_valid;
  wire [FIFO_DEPTH-1:0] fifo_last;
  wire [63:0] fifo_data [0:FIFO_DEPTH-1];
  wire        issue_clk;
  wire        pending;
  wire [2:0]  in_flight;
  wire        credit;
  wire        pop;
  wire        push;

  // Retime the reset at the east edge. The synchronizer sits at the west end,
  // and res_valid is gated by the reset in the same cycle, so the gating takes
  // a local copy; this unit then enters and leaves reset one cycle later.
  always @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  assign slot = sent_count[2:0];
  assign pending = merged_count != sent_count;

  // Credits: words granted but not yet taken at the pins
  assign in_flight = granted_total - popped_total;
  assign credit = in_flight != FIFO_DEPTH;
  assign read_request = active & credit;
  assign read_address = {sent_count[2:0], word};

  // Clock gate enable
  always @(posedge clk) begin
    if (!rst_local_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= pending | active | (|issue_valid) | transport_valid;
    end
  end

  dtf_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  // Read one packet, header first
  always @(posedge issue_clk) begin
    if (!rst_local_n) begin
      active <= 1'b0;
      word <= 4'd0;
      last_word <= 4'd0;
      granted_total <= 3'd0;
      sent_count <= 4'd0;
      issue_valid <= 3'd0;
      issue_last <= 3'd0;
    end else begin
      if (!active) begin
        if (pending) begin
          active <= 1'b1;
          word <= 4'd0;
          last_word <= slot_pairs;
        end
      end else if (read_grant) begin
        word <= word + 4'd1;
        if (word == last_word) begin
          active <= 1'b0;
          sent_count <= sent_count + 4'd1;
        end
      end
      if (read_grant) begin
        granted_total <= granted_total + 3'd1;
      end
      issue_valid <= {issue_valid[1:0], read_grant};
      issue_last <= {issue_last[1:0], read_grant & (word == last_word)};
    end
  end

  // Carry the word towards the east pins
  always @(posedge issue_clk) begin
    if (!rst_local_n) begin
      transport_valid <= 1'b0;
      transport_last <= 1'b0;
    end else begin
      transport_valid <= read_valid;
      transport_last <= issue_last[2];
    end
  end

  always @(posedge issue_clk) begin
    if (read_valid) begin
      transport_data <= read_data;
    end
  end

  // Output FIFO at the east pins, head in entry 0
  assign res_valid = fifo_valid[0] & rst_local_n;
  assign res_last = fifo_last[0];
  assign res_data = fifo_data[0];
  assign pop = res_valid & res_ready;
  assign push = transport_valid;

  always @(posedge clk) begin
    if (!rst_local_n) begin
      popped_total <= 3'd0;
    end else if (pop) begin
      popped_total <= popped_total + 3'd1;
    end
  end

  genvar entry;
  generate
    for (entry = 0; entry < FIFO_DEPTH; entry = entry + 1) begin : fifo
      reg         valid_q;
      reg         last_q;
      reg  [63:0] data_q;
      wire        shifted_valid;
      wire        shifted_last;
      wire [63:0] shifted_data;
      wire        previous_valid;
      wire        load;

      // Move up on a pop
      if (entry == FIFO_DEPTH - 1) begin : top
        assign shifted_valid = ~pop & fifo_valid[entry];
        assign shifted_last = fifo_last[entry];
        assign shifted_data = fifo_data[entry];
      end else begin : inner
        assign shifted_valid = pop ? fifo_valid[entry + 1] : fifo_valid[entry];
        assign shifted_last = pop ? fifo_last[entry + 1] : fifo_last[entry];
        assign shifted_data = pop ? fifo_data[entry + 1] : fifo_data[entry];
      end

      // Fill the first free entry
      if (entry == 0) begin : head
        assign previous_valid = 1'b1;
      end else begin : behind
        assign previous_valid = pop ? fifo_valid[entry] : fifo_valid[entry - 1];
      end
      assign load = push & ~shifted_valid & previous_valid;

      always @(posedge clk) begin
        if (!rst_local_n) begin
          valid_q <= 1'b0;
          last_q <= 1'b0;
          data_q <= 64'd0;
        end else begin
          valid_q <= shifted_valid | load;
          last_q <= load ? transport_last : shifted_last;
          data_q <= load ? transport_data : shifted_data;
        end
      end

      assign fifo_valid[entry] = valid_q;
      assign fifo_last[entry] = last_q;
      assign fifo_data[entry] = data_q;
    end
  endgenerate

endmodule
