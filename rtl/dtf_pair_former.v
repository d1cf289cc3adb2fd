// Pair former and pair FIFO

module dtf_pair_former #(
  parameter N_ENGINES = 1
) (
  input  wire        clk,
  input  wire        rst_n,
  // Distribution word
  input  wire        pos_load,
  input  wire [1:0]  pos_slot,
  input  wire        neg_load,
  input  wire [4:0]  word_index,
  input  wire [63:0] word_data,
  input  wire [2:0]  held_valid,
  // Working cuts
  input  wire [15:0] curv_max,
  input  wire [11:0] z0_max,
  input  wire [3:0]  qual_min,
  input  wire [12:0] dz_max,
  // FIFO head
  input  wire        issue,
  output wire        fifo_valid,
  output wire        fifo_valid_next,
  output wire [6:0]  head_tag,
  // Track reads, one set per engine
  input  wire [7*N_ENGINES-1:0]  seed_tag,
  output wire [16*N_ENGINES-1:0] seed_phi_a,
  output wire [16*N_ENGINES-1:0] seed_phi_b,
  input  wire [7*N_ENGINES-1:0]  entry_tag,
  output wire [16*N_ENGINES-1:0] entry_curv_a,
  output wire [16*N_ENGINES-1:0] entry_curv_b,
  input  wire [7*N_ENGINES-1:0]  azimuth_tag,
  output wire [16*N_ENGINES-1:0] azimuth_phi_a,
  output wire [16*N_ENGINES-1:0] azimuth_phi_b,
  input  wire [7*N_ENGINES-1:0]  exit_tag,
  output wire [16*N_ENGINES-1:0] exit_curv_a,
  output wire [16*N_ENGINES-1:0] exit_phi_a,
  output wire [16*N_ENGINES-1:0] exit_tanl_a,
  output wire [16*N_ENGINES-1:0] exit_curv_b,
  output wire [16*N_ENGINES-1:0] exit_phi_b,
  output wire [16*N_ENGINES-1:0] exit_tanl_b,
  output wire [5*N_ENGINES-1:0]  exit_pos_index,
  // Status
  output wire        active
);

  // Arm the checks after a full-length reset
  // A minimum clk_trig reset (16 cycles in the specification) reaches this
  // unit's gated clock one edge late, because the enable register opens the
  // gate first, so the checks arm after 15 edges with rst_n low. The shorter
  // random lows that the synchronizer and spine stages pass on from a random
  // start, as in gate-level simulation, must not arm them. Only the checks
  // read these registers, and synthesis drops them.
  localparam ARM_CYCLES = 15;

  reg [4:0] reset_cycles = 5'd0;
  reg       checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 5'd0;
    end else if (reset_cycles != ARM_CYCLES - 1) begin
      reset_cycles <= reset_cycles + 5'd1;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  // Track cuts
  function track_passes;
    input [63:0] track;
    input [15:0] curv_limit;
    input [11:0] z0_limit;
    input [3:0]  qual_limit;
    reg signed [17:0] curv;
    reg signed [17:0] curv_bound;
    reg signed [13:0] z0;
    reg signed [13:0] z0_bound;
    reg               curv_pass;
    reg               z0_pass;
    reg               qual_pass;
    begin
      curv = {{2{track[63]}}, track[63:48]};
      curv_bound = {2'b00, curv_limit};
      z0 = {{2{track[15]}}, track[15:4]};
      z0_bound = {2'b00, z0_limit};
      curv_pass = (curv <= curv_bound) && (curv >= -curv_bound);
      z0_pass = (z0 <= z0_bound) && (z0 >= -z0_bound);
      qual_pass = track[3:0] >= qual_limit;
      track_passes = curv_pass && z0_pass && qual_pass;
    end
  endfunction

  // Track store of 8 x N_ENGINES entries, addressed by neg_index mod 8E. At three
  // engines the address is neg_index itself, and addresses 24 to 31 never occur.
  localparam integer STORE_ENTRIES = 8 * N_ENGINES;
  localparam integer ADDRESS_BITS = (N_ENGINES == 1) ? 3 : ((N_ENGINES == 2) ? 4 : 5);
  localparam integer STORE_SPAN = 1 << ADDRESS_BITS;

  reg  [63:0]  neg_track;
  reg  [4:0]   neg_index;
  reg          neg_valid;
  wire         neg_pass;
  wire signed [13:0] neg_z0;
  wire [255:0] held_span;
  wire [19:0]  held_index_span;
  wire [48*STORE_SPAN-1:0] store_span;
  wire [2:0]   pair_pass;
  reg  [2:0]   pair_mask;
  wire [2:0]   push_slot;
  wire         push;
  reg  [2:0]   fifo_count;
  wire         fifo_full;
  wire         push_taken;
  wire [2:0]   fifo_count_next;
  wire [2:0]   write_position;
  wire [6:0]   push_tag;
  wire [34:0]  fifo_entry;

  // Take the negative track
  always @(posedge clk) begin
    if (!rst_n) begin
      neg_valid <= 1'b0;
    end else begin
      neg_valid <= neg_load;
    end
  end

  always @(posedge clk) begin
    if (neg_load) begin
      neg_track <= word_data;
      neg_index <= word_index;
    end
  end

  assign neg_pass = track_passes(neg_track, curv_max, z0_max, qual_min);
  assign neg_z0 = {{2{neg_track[15]}}, neg_track[15:4]};

  // Store curv, phi and tanl of the negative track
  genvar address;
  generate
    for (address = 0; address < STORE_ENTRIES; address = address + 1) begin : g_store
      localparam [ADDRESS_BITS-1:0] ADDRESS = address;
      reg [47:0] track;

      always @(posedge clk) begin
        if (neg_load && (word_index[ADDRESS_BITS-1:0] == ADDRESS)) begin
          track <= word_data[63:16];
        end
      end

      assign store_span[48 * address +: 48] = track;
    end

    if (STORE_SPAN > STORE_ENTRIES) begin : g_store_unused
      assign store_span[48*STORE_SPAN-1:48*STORE_ENTRIES] = {48*(STORE_SPAN-STORE_ENTRIES){1'b0}};
    end
  endgenerate

  // Held positive tracks and their pair cuts
  genvar slot;
  generate
    for (slot = 0; slot < 3; slot = slot + 1) begin : g_held
      localparam [1:0] SLOT = slot;
      reg  [63:0]       track;
      reg  [4:0]        index;
      wire              held_pass;
      wire signed [13:0] held_z0;
      wire signed [13:0] dz;
      wire signed [13:0] dz_bound;
      wire              dz_pass;

      // Store the positive track
      always @(posedge clk) begin
        if (pos_load && (pos_slot == SLOT)) begin
          track <= word_data;
          index <= word_index;
        end
      end

      assign held_span[64 * slot +: 64] = track;
      assign held_index_span[5 * slot +: 5] = index;

      // Apply the track and pair cuts
      assign held_pass = track_passes(track, curv_max, z0_max, qual_min);
      assign held_z0 = {{2{track[15]}}, track[15:4]};
      assign dz = held_z0 - neg_z0;
      assign dz_bound = {1'b0, dz_max};
      assign dz_pass = (dz <= dz_bound) && (dz >= -dz_bound);
      assign pair_pass[slot] = held_valid[slot] && held_pass && neg_pass && dz_pass;
    end
  endgenerate

  assign held_span[255:192] = 64'd0;
  assign held_index_span[19:15] = 5'd0;

  // Queue the tags of passing pairs in held order, one a cycle
  assign push = pair_mask != 3'd0;
  assign push_slot = pair_mask & ~(pair_mask - 3'd1);
  assign push_tag = {push_slot[2], push_slot[1], neg_index};

  always @(posedge clk) begin
    if (!rst_n) begin
      pair_mask <= 3'd0;
    end else if (neg_valid) begin
      pair_mask <= pair_pass;
    end else begin
      pair_mask <= pair_mask & ~push_slot;
    end
  end

  // Pair FIFO, shifting towards entry 0 on each issue
  assign fifo_full = fifo_count == 3'd4;
  assign push_taken = push && (!fifo_full || issue);
  assign fifo_count_next = fifo_count + {2'd0, push_taken} - {2'd0, issue};
  assign write_position = issue ? (fifo_count - 3'd1) : fifo_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= 3'd0;
    end else begin
      fifo_count <= fifo_count_next;
    end
  end

  genvar position;
  generate
    for (position = 0; position < 4; position = position + 1) begin : g_fifo
      localparam [2:0] POSITION = position;
      reg [6:0] entry;

      // Write or shift the entry
      always @(posedge clk) begin
        if (push_taken && (write_position == POSITION)) begin
          entry <= push_tag;
        end else if (issue) begin
          entry <= fifo_entry[7 * (position + 1) +: 7];
        end
      end

      assign fifo_entry[7 * position +: 7] = entry;
    end
  endgenerate

  assign fifo_entry[34:28] = 7'd0;

  assign head_tag = fifo_entry[6:0];
  assign fifo_valid = fifo_count != 3'd0;
  assign fifo_valid_next = fifo_count_next != 3'd0;
  assign active = neg_valid || push || fifo_valid;

  // Read the tracks of each engine's tags
  // The reads are combinational and need no clock, so an engine still reads
  // its pairs while this unit's gate is closed.
  genvar engine;
  generate
    for (engine = 0; engine < N_ENGINES; engine = engine + 1) begin : g_read
      wire [6:0]  tag_seed = seed_tag[7 * engine +: 7];
      wire [6:0]  tag_entry = entry_tag[7 * engine +: 7];
      wire [6:0]  tag_azimuth = azimuth_tag[7 * engine +: 7];
      wire [6:0]  tag_exit = exit_tag[7 * engine +: 7];
      wire [63:0] held_seed = held_span[64 * tag_seed[6:5] +: 64];
      wire [63:0] held_entry = held_span[64 * tag_entry[6:5] +: 64];
      wire [63:0] held_azimuth = held_span[64 * tag_azimuth[6:5] +: 64];
      wire [63:0] held_exit = held_span[64 * tag_exit[6:5] +: 64];
      wire [47:0] stored_seed = store_span[48 * tag_seed[ADDRESS_BITS-1:0] +: 48];
      wire [47:0] stored_entry = store_span[48 * tag_entry[ADDRESS_BITS-1:0] +: 48];
      wire [47:0] stored_azimuth = store_span[48 * tag_azimuth[ADDRESS_BITS-1:0] +: 48];
      wire [47:0] stored_exit = store_span[48 * tag_exit[ADDRESS_BITS-1:0] +: 48];

      // Seed read
      assign seed_phi_a[16 * engine +: 16] = held_seed[47:32];
      assign seed_phi_b[16 * engine +: 16] = stored_seed[31:16];

      // Ring entry read
      assign entry_curv_a[16 * engine +: 16] = held_entry[63:48];
      assign entry_curv_b[16 * engine +: 16] = stored_entry[47:32];

      // Ring azimuth read
      assign azimuth_phi_a[16 * engine +: 16] = held_azimuth[47:32];
      assign azimuth_phi_b[16 * engine +: 16] = stored_azimuth[31:16];

      // Exit read
      assign exit_curv_a[16 * engine +: 16] = held_exit[63:48];
      assign exit_phi_a[16 * engine +: 16] = held_exit[47:32];
      assign exit_tanl_a[16 * engine +: 16] = held_exit[31:16];
      assign exit_curv_b[16 * engine +: 16] = stored_exit[47:32];
      assign exit_phi_b[16 * engine +: 16] = stored_exit[31:16];
      assign exit_tanl_b[16 * engine +: 16] = stored_exit[15:0];
      assign exit_pos_index[5 * engine +: 5] = held_index_span[5 * tag_exit[6:5] +: 5];
    end
  endgenerate

  // Check the FIFO and the negative spacing
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(push && fifo_full && !issue))
    else $error("pair FIFO overflow");
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(issue && !fifo_valid))
    else $error("pair issued from an empty FIFO");
  negative_spacing: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(neg_valid && push))
    else $error("negative track arrived while pairs of the previous one were queued");

endmodule
