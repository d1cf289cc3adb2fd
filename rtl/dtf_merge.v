// Merge of the tile keepers into the result slot

module dtf_merge (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [7:0]  coll_done,
  input  wire        coll_valid,
  input  wire [63:0] coll_data,
  output wire [7:0]  coll_pop,
  input  wire [3:0]  started_count,
  output reg  [3:0]  done_count,
  output wire        done_next,
  output reg  [3:0]  popped_count,
  output wire [3:0]  merged_count,
  output wire [2:0]  slot,
  input  wire [4:0]  slot_pos_count,
  input  wire [4:0]  slot_neg_count,
  input  wire        slot_pos_overflow,
  input  wire        slot_neg_overflow,
  output wire        write_request,
  output wire [6:0]  write_address,
  output wire [63:0] write_data,
  input  wire [2:0]  result_slot,
  output wire [3:0]  result_pairs,
  output reg         gate_enable
);

  // Dispatch puts its first negative on the bus two cycles after it sees
  // popped_count change (it holds that track already), and the tiles then
  // take at least 93 cycles (spine, pin register, pair former, the engine's
  // 88, window) to deliver its first result to a keeper. The last pop reaches
  // the far tile's keeper about 52 cycles after popped_count changes, so
  // counting the pops as done after 16 of them leaves some 45 cycles of
  // margin. The tile asserts that no result enters its keeper while pops are
  // still owed.
  localparam POPPED_AT = 6'd16;

  // The answer to pop a, issued in cycle b + a, reaches the input register in
  // cycle b + a + 13 (eight spine stages, four tile cycles, one input stage),
  // so the keeper is complete in cycle b + 77, the last cycle of COLLECT.
  localparam COLLECT_LAST = 6'd14;

  localparam IDLE    = 2'd0;
  localparam POP     = 2'd1;
  localparam COLLECT = 2'd2;
  localparam WRITE   = 2'd3;

  reg         armed;
  reg  [7:0]  seen_low;
  wire        all_done;
  wire        fire;

  reg  [1:0]  state;
  reg  [5:0]  counter;
  reg  [7:0]  event_number;
  reg  [4:0]  pos_count;
  reg  [4:0]  neg_count;
  reg         pos_overflow;
  reg         neg_overflow;
  reg  [3:0]  pairs;
  reg  [3:0]  table_pairs [0:7];
  reg  [7:0]  pop_issue;
  reg  [5:0]  pop_delay_tile0;
  reg  [5:0]  pop_delay_tile4;
  reg  [3:0]  pop_delay_tile1;
  reg  [3:0]  pop_delay_tile5;
  reg  [1:0]  pop_delay_tile2;
  reg  [1:0]  pop_delay_tile6;
  reg         input_valid;
  reg  [63:0] input_data;
  wire        merge_clk;
  wire        keeper_pop;
  wire [63:0] head_data;
  wire [3:0]  keeper_count;
  wire [63:0] header;

  // Done detector: every tile seen low since word 0, then all high
  assign all_done = (&seen_low) & (&coll_done);
  assign fire = armed & all_done;
  assign done_next = fire;

  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      seen_low <= 8'd0;
      done_count <= 4'd0;
    end else if (!armed) begin
      if (started_count != done_count) begin
        armed <= 1'b1;
        seen_low <= 8'd0;
      end
    end else if (all_done) begin
      armed <= 1'b0;
      done_count <= done_count + 4'd1;
    end else begin
      seen_low <= seen_low | ~coll_done;
    end
  end

  // Clock gate enable
  always @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= fire | (done_count != event_number[3:0]) | (state != IDLE);
    end
  end

  dtf_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  // Pop, collect and write one event
  always @(posedge merge_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      counter <= 6'd0;
      event_number <= 8'd0;
      popped_count <= 4'd0;
      pos_count <= 5'd0;
      neg_count <= 5'd0;
      pos_overflow <= 1'b0;
      neg_overflow <= 1'b0;
      pairs <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          if (done_count != event_number[3:0]) begin
            state <= POP;
            counter <= 6'd0;
            pos_count <= slot_pos_count;
            neg_count <= slot_neg_count;
            pos_overflow <= slot_pos_overflow;
            neg_overflow <= slot_neg_overflow;
          end
        end
        POP: begin
          counter <= counter + 6'd1;
          if (counter == POPPED_AT) begin
            popped_count <= popped_count + 4'd1;
          end
          if (counter == 6'd63) begin
            state <= COLLECT;
            counter <= 6'd0;
          end
        end
        COLLECT: begin
          counter <= counter + 6'd1;
          if (counter == COLLECT_LAST) begin
            state <= WRITE;
            counter <= 6'd0;
            pairs <= keeper_count;
          end
        end
        WRITE: begin
          counter <= counter + 6'd1;
          if (counter[3:0] == pairs) begin
            state <= IDLE;
            event_number <= event_number + 8'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Packet length for the output
  always @(posedge merge_clk) begin
    if ((state == WRITE) & (counter == 6'd0)) begin
      table_pairs[slot] <= pairs;
    end
  end

  // Pop issue: tile counter[5:3], eight pops each
  always @(posedge merge_clk) begin
    if (!rst_n) begin
      pop_issue <= 8'd0;
    end else if (state == POP) begin
      pop_issue <= 8'd1 << counter[5:3];
    end else begin
      pop_issue <= 8'd0;
    end
  end

  // Delay the pops of nearer columns so that every answer returns after the same time
  always @(posedge merge_clk) begin
    if (!rst_n) begin
      pop_delay_tile0 <= 6'd0;
      pop_delay_tile4 <= 6'd0;
      pop_delay_tile1 <= 4'd0;
      pop_delay_tile5 <= 4'd0;
      pop_delay_tile2 <= 2'd0;
      pop_delay_tile6 <= 2'd0;
    end else begin
      pop_delay_tile0 <= {pop_delay_tile0[4:0], pop_issue[0]};
      pop_delay_tile4 <= {pop_delay_tile4[4:0], pop_issue[4]};
      pop_delay_tile1 <= {pop_delay_tile1[2:0], pop_issue[1]};
      pop_delay_tile5 <= {pop_delay_tile5[2:0], pop_issue[5]};
      pop_delay_tile2 <= {pop_delay_tile2[0], pop_issue[2]};
      pop_delay_tile6 <= {pop_delay_tile6[0], pop_issue[6]};
    end
  end

  assign coll_pop[0] = pop_delay_tile0[5];
  assign coll_pop[1] = pop_delay_tile1[3];
  assign coll_pop[2] = pop_delay_tile2[1];
  assign coll_pop[3] = pop_issue[3];
  assign coll_pop[4] = pop_delay_tile4[5];
  assign coll_pop[5] = pop_delay_tile5[3];
  assign coll_pop[6] = pop_delay_tile6[1];
  assign coll_pop[7] = pop_issue[7];

  // Answers from the spine
  always @(posedge merge_clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= coll_valid;
    end
  end

  always @(posedge merge_clk) begin
    input_data <= coll_data;
  end

  // Collection keeper; it is never inserted and popped in the same cycle
  assign keeper_pop = (state == WRITE) & (counter != 6'd0);

  dtf_keeper u_keeper (
    .clk          (merge_clk),
    .rst_n        (rst_n),
    .insert_valid (input_valid),
    .insert_data  (input_data),
    .pop          (keeper_pop),
    .head_valid   (),
    .head_data    (head_data),
    .count        (keeper_count)
  );

  // Result slot writes: header, then the kept pairs
  assign header = {event_number, event_number[2:0], pos_count, neg_count, pos_overflow, neg_overflow, pairs, 37'd0};
  assign write_request = (state == WRITE);
  assign write_address = {event_number[2:0], counter[3:0]};
  assign write_data = (counter == 6'd0) ? header : head_data;

  assign merged_count = event_number[3:0];
  assign slot = event_number[2:0];
  assign result_pairs = table_pairs[result_slot];

endmodule
