// Track input and slot manager

module dtf_track_in (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        trk_valid,
  input  wire        trk_last,
  input  wire [63:0] trk_data,
  output wire        trk_ready,
  input  wire        shadow_valid,
  input  wire [3:0]  sent_count,
  output wire        pos_write_request,
  output wire        neg_write_request,
  output wire [7:0]  write_address,
  output wire [63:0] write_data,
  input  wire        pos_write_grant,
  input  wire        neg_write_grant,
  output reg  [3:0]  closed_count,
  input  wire [2:0]  dispatch_slot,
  output wire [4:0]  dispatch_pos_count,
  output wire [4:0]  dispatch_neg_count,
  input  wire [2:0]  merge_slot,
  output wire [4:0]  merge_pos_count,
  output wire [4:0]  merge_neg_count,
  output wire        merge_pos_overflow,
  output wire        merge_neg_overflow
);

  localparam MAX_TRACKS = 5'd24;

  reg        ready;
  reg [1:0]  buffer_count;
  reg [63:0] head_data;
  reg        head_last;
  reg [63:0] tail_data;
  reg        tail_last;
  reg [3:0]  alloc_count;
  reg        in_event;
  reg        gate_enable;
  wire       write_clk;

  reg        write_valid;
  reg        write_keep;
  reg        write_negative;
  reg        write_last;
  reg [7:0]  write_address_q;
  reg [63:0] write_data_q;
  reg [4:0]  pos_count;
  reg [4:0]  neg_count;
  reg        pos_overflow;
  reg        neg_overflow;
  reg [3:0]  take_event;
  reg [4:0]  table_pos_count [0:7];
  reg [4:0]  table_neg_count [0:7];
  reg [7:0]  table_pos_overflow;
  reg [7:0]  table_neg_overflow;

  wire       push;
  wire       pop;
  wire [1:0] buffer_count_next;
  wire       alloc;
  wire [3:0] alloc_count_next;
  wire       in_event_next;
  wire [3:0] slots_used_next;
  wire       grant;
  wire       done;
  wire       take;
  wire       write_valid_next;
  wire       head_negative;
  wire [4:0] head_index;
  wire       head_keep;
  wire [4:0] pos_count_next;
  wire [4:0] neg_count_next;
  wire       pos_overflow_next;
  wire       neg_overflow_next;

  // Port handshake
  assign trk_ready = ready & rst_n;
  assign push = trk_valid & trk_ready;
  assign pop = take;
  assign buffer_count_next = buffer_count + {1'b0, push} - {1'b0, pop};

  // Slot allocation on the first word of an event
  assign alloc = push & ~in_event;
  assign alloc_count_next = alloc_count + {3'd0, alloc};
  assign in_event_next = push ? ~trk_last : in_event;
  assign slots_used_next = alloc_count_next - sent_count;

  // Write stage handshake
  assign grant = write_negative ? neg_write_grant : pos_write_grant;
  assign done = write_valid & (~write_keep | grant);
  assign take = gate_enable & (buffer_count != 2'd0) & (~write_valid | done);
  assign write_valid_next = take | (write_valid & ~done);

  // Index and overflow of the head word
  assign head_negative = head_data[63];
  assign head_index = head_negative ? neg_count : pos_count;
  assign head_keep = head_index < MAX_TRACKS;
  assign pos_count_next = pos_count + {4'd0, ~head_negative & head_keep};
  assign neg_count_next = neg_count + {4'd0, head_negative & head_keep};
  assign pos_overflow_next = pos_overflow | (~head_negative & ~head_keep);
  assign neg_overflow_next = neg_overflow | (head_negative & ~head_keep);

  // Always-on pin side
  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      buffer_count <= 2'd0;
      alloc_count <= 4'd0;
      in_event <= 1'b0;
      gate_enable <= 1'b1;
    end else begin
      ready <= shadow_valid & (buffer_count_next != 2'd2) & (in_event_next | (slots_used_next != 4'd8));
      buffer_count <= buffer_count_next;
      alloc_count <= alloc_count_next;
      in_event <= in_event_next;
      gate_enable <= (buffer_count_next != 2'd0) | write_valid_next;
    end
  end

  // Two-entry skid buffer
  always @(posedge clk) begin
    if (!rst_n) begin
      head_last <= 1'b0;
      tail_last <= 1'b0;
    end else begin
      if (push & ((buffer_count == 2'd0) | ((buffer_count == 2'd1) & pop))) begin
        head_last <= trk_last;
      end else if (pop & (buffer_count == 2'd2)) begin
        head_last <= tail_last;
      end
      if (push & (((buffer_count == 2'd1) & ~pop) | ((buffer_count == 2'd2) & pop))) begin
        tail_last <= trk_last;
      end
    end
  end

  always @(posedge clk) begin
    if (push & ((buffer_count == 2'd0) | ((buffer_count == 2'd1) & pop))) begin
      head_data <= trk_data;
    end else if (pop & (buffer_count == 2'd2)) begin
      head_data <= tail_data;
    end
    if (push & (((buffer_count == 2'd1) & ~pop) | ((buffer_count == 2'd2) & pop))) begin
      tail_data <= trk_data;
    end
  end

  dtf_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Write stage control
  always @(posedge write_clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_keep <= 1'b0;
      write_negative <= 1'b0;
      write_last <= 1'b0;
      pos_count <= 5'd0;
      neg_count <= 5'd0;
      pos_overflow <= 1'b0;
      neg_overflow <= 1'b0;
      take_event <= 4'd0;
      closed_count <= 4'd0;
    end else begin
      write_valid <= write_valid_next;
      if (done & write_last) begin
        closed_count <= closed_count + 4'd1;
      end
      if (take) begin
        write_keep <= head_keep;
        write_negative <= head_negative;
        write_last <= head_last;
        if (head_last) begin
          pos_count <= 5'd0;
          neg_count <= 5'd0;
          pos_overflow <= 1'b0;
          neg_overflow <= 1'b0;
          take_event <= take_event + 4'd1;
        end else begin
          pos_count <= pos_count_next;
          neg_count <= neg_count_next;
          pos_overflow <= pos_overflow_next;
          neg_overflow <= neg_overflow_next;
        end
      end
    end
  end

  // Write stage word and address
  always @(posedge write_clk) begin
    if (take) begin
      write_address_q <= {take_event[2:0], head_index};
      write_data_q <= head_data;
    end
  end

  // Close the slot with its final counts
  always @(posedge write_clk) begin
    if (take & head_last) begin
      table_pos_count[take_event[2:0]] <= pos_count_next;
      table_neg_count[take_event[2:0]] <= neg_count_next;
      table_pos_overflow[take_event[2:0]] <= pos_overflow_next;
      table_neg_overflow[take_event[2:0]] <= neg_overflow_next;
    end
  end

  // SRAM write requests
  assign pos_write_request = write_valid & write_keep & ~write_negative;
  assign neg_write_request = write_valid & write_keep & write_negative;
  assign write_address = write_address_q;
  assign write_data = write_data_q;

  // Slot table reads
  assign dispatch_pos_count = table_pos_count[dispatch_slot];
  assign dispatch_neg_count = table_neg_count[dispatch_slot];
  assign merge_pos_count = table_pos_count[merge_slot];
  assign merge_neg_count = table_neg_count[merge_slot];
  assign merge_pos_overflow = table_pos_overflow[merge_slot];
  assign merge_neg_overflow = table_neg_overflow[merge_slot];

endmodule
