// Tile control

module dtf_tile_ctrl #(
  parameter N_ENGINES = 1
) (
  input  wire                 clk,
  input  wire                 rst_n,
  // Distribution pins, ahead of their registers
  input  wire                 pin_valid,
  input  wire [1:0]           pin_kind,
  input  wire                 pin_sel,
  // Registered distribution word
  input  wire                 word_valid,
  input  wire [1:0]           word_kind,
  input  wire                 word_sel,
  input  wire [4:0]           word_index,
  input  wire [63:0]          word_data,
  // Unit status
  input  wire                 pair_active,
  input  wire                 fifo_valid,
  input  wire                 fifo_valid_next,
  input  wire [N_ENGINES-1:0] engine_busy,
  input  wire [N_ENGINES-1:0] result_valid,
  input  wire                 window_valid,
  input  wire                 keeper_head_valid,
  input  wire                 pop_wake,
  // Pair former control
  output wire                 pos_load,
  output wire [1:0]           pos_slot,
  output wire                 neg_load,
  output wire [2:0]           held_valid,
  output wire [N_ENGINES-1:0] issue,
  // Working configuration
  output wire [15:0]          curv_max,
  output wire [11:0]          z0_max,
  output wire [3:0]           qual_min,
  output wire [12:0]          dz_max,
  output wire [14:0]          r_ref,
  output wire [15:0]          m_lo,
  output wire [15:0]          m_hi,
  output wire [15:0]          r_lo,
  output wire [15:0]          r_hi,
  // Clock-gate enables
  output reg                  root_enable,
  output reg                  pair_enable,
  output reg                  keeper_enable,
  output reg  [N_ENGINES-1:0] engine_enable,
  // Collection
  output reg                  coll_done
);

  // Configuration reset values
  localparam [15:0] CURV_MAX_RESET = 16'hFFFF;
  localparam [11:0] Z0_MAX_RESET = 12'hFFF;
  localparam [3:0]  QUAL_MIN_RESET = 4'h0;
  localparam [12:0] DZ_MAX_RESET = 13'h1FFF;
  localparam [14:0] R_REF_RESET = 15'd1024;
  localparam [15:0] M_LO_RESET = 16'h0000;
  localparam [15:0] M_HI_RESET = 16'hFFFF;
  localparam [15:0] R_LO_RESET = 16'h0000;
  localparam [15:0] R_HI_RESET = 16'hFFFF;
  localparam [59:0] WORD0_RESET = {CURV_MAX_RESET, Z0_MAX_RESET, QUAL_MIN_RESET, DZ_MAX_RESET, R_REF_RESET};
  localparam [63:0] WORD1_RESET = {M_LO_RESET, M_HI_RESET, R_LO_RESET, R_HI_RESET};

  wire                 config_word0;
  wire                 config_word1;
  wire                 positive_word;
  wire                 negative_word;
  wire                 end_word;
  reg  [1:0]           held_count;
  reg                  negative_seen;
  reg                  end_seen;
  reg  [59:0]          pending0;
  reg  [63:0]          pending1;
  reg  [59:0]          working0;
  reg  [63:0]          working1;
  reg  [1:0]           engine_count;
  wire [1:0]           engine_count_next;
  wire                 engines_idle;
  wire                 tile_idle;
  wire                 pin_positive;
  wire                 pin_negative;
  wire                 pair_wake;
  wire [N_ENGINES-1:0] engine_wake;
  wire                 keeper_wake;
  wire                 root_wake;

  // Decode the registered word
  assign config_word0 = word_valid && (word_kind == 2'd0) && (word_index == 5'd0);
  assign config_word1 = word_valid && (word_kind == 2'd0) && (word_index == 5'd1);
  assign positive_word = word_valid && (word_kind == 2'd1) && word_sel;
  assign negative_word = word_valid && (word_kind == 2'd2);
  assign end_word = word_valid && (word_kind == 2'd3);

  // Held tracks. Positions fill in order, so their valid bits are the count
  // as a thermometer.
  assign pos_load = positive_word && (held_count != 2'd3);
  assign pos_slot = held_count;
  assign neg_load = negative_word && (held_count != 2'd0);
  assign held_valid = {held_count == 2'd3, held_count[1], held_count != 2'd0};

  // Track the event
  always @(posedge clk) begin
    if (!rst_n) begin
      held_count <= 2'd0;
      negative_seen <= 1'b0;
      end_seen <= 1'b0;
    end else if (config_word0) begin
      held_count <= 2'd0;
      negative_seen <= 1'b0;
      end_seen <= 1'b0;
    end else begin
      if (pos_load) begin
        held_count <= held_count + 2'd1;
      end
      if (negative_word) begin
        negative_seen <= 1'b1;
      end
      if (end_word) begin
        end_seen <= 1'b1;
      end
    end
  end

  // Load the pending configuration
  always @(posedge clk) begin
    if (!rst_n) begin
      pending0 <= WORD0_RESET;
      pending1 <= WORD1_RESET;
    end else begin
      if (config_word0) begin
        pending0 <= word_data[63:4];
      end
      if (config_word1) begin
        pending1 <= word_data;
      end
    end
  end

  // Make it the working copy on the first negative track
  always @(posedge clk) begin
    if (!rst_n) begin
      working0 <= WORD0_RESET;
      working1 <= WORD1_RESET;
    end else if (negative_word && !negative_seen) begin
      working0 <= pending0;
      working1 <= pending1;
    end
  end

  assign curv_max = working0[59:44];
  assign z0_max = working0[43:32];
  assign qual_min = working0[31:28];
  assign dz_max = working0[27:15];
  assign r_ref = working0[14:0];
  assign m_lo = working1[63:48];
  assign m_hi = working1[47:32];
  assign r_lo = working1[31:16];
  assign r_hi = working1[15:0];

  // Engine count and issue
  assign engine_count_next = engine_count + 2'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      engine_count <= 2'd0;
    end else begin
      engine_count <= engine_count_next;
    end
  end

  genvar engine;
  generate
    for (engine = 0; engine < N_ENGINES; engine = engine + 1) begin : g_engine
      localparam [1:0] SLOT = engine;

      assign issue[engine] = fifo_valid && (engine_count == SLOT);

      // Wake for the next issue and while a pair is inside. The engine's busy
      // is combinational from its stage valids, so it rises in the cycle after
      // the issue.
      assign engine_wake[engine] = (fifo_valid_next && (engine_count_next == SLOT))
                                 || issue[engine]
                                 || engine_busy[engine];
    end
  endgenerate

  // Raise coll_done once the last pair has left the window
  assign engines_idle = ~|(engine_busy | result_valid | issue);
  assign tile_idle = !pair_active && engines_idle && !window_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      coll_done <= 1'b1;
    end else if (config_word0) begin
      coll_done <= 1'b0;
    end else if (end_seen && tile_idle) begin
      coll_done <= 1'b1;
    end
  end

  // Wake the pair former for its own words only
  assign pin_positive = pin_valid && (pin_kind == 2'd1) && pin_sel;
  assign pin_negative = pin_valid && (pin_kind == 2'd2) && ((held_count != 2'd0) || pos_load);
  assign pair_wake = pin_positive || pin_negative || neg_load || pair_active;

  // Wake the keeper for results and for pops that find an entry
  assign keeper_wake = (|engine_busy) || (|result_valid) || (pop_wake && keeper_head_valid);

  assign root_wake = pair_wake || (|engine_wake) || keeper_wake;

  // Register the enables, forced on in reset
  always @(posedge clk) begin
    if (!rst_n) begin
      root_enable <= 1'b1;
      pair_enable <= 1'b1;
      keeper_enable <= 1'b1;
      engine_enable <= {N_ENGINES{1'b1}};
    end else begin
      root_enable <= root_wake;
      pair_enable <= pair_wake;
      keeper_enable <= keeper_wake;
      engine_enable <= engine_wake;
    end
  end

endmodule
