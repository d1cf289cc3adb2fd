// Refit seed

module dtf_seed (
  input             clk,
  input             rst_n,
  input             pair_valid,
  input      [6:0]  pair_tag,
  input      [14:0] r_ref,
  // Seed read
  output     [6:0]  seed_tag,
  input      [15:0] seed_phi_a,
  input      [15:0] seed_phi_b,
  output            seed_read,
  // Shared pair table
  output            table_read,
  output     [9:0]  table_index,
  input      [15:0] table_cosine,
  // Ring entry
  output            enter_valid,
  output     [15:0] enter_arc_length,
  output            busy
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

  // Round half to even: add half an LSB, then clear the result LSB when the
  // dropped bits were exactly one half.

  reg  [3:0]  seed_valid;
  reg  [6:0]  tag;
  reg  [14:0] radius;
  reg  [15:0] half_angle;
  reg  [15:0] cosine;
  reg  [31:0] radius_product;

  // Advance stage valid bits
  always @(posedge clk) begin
    if (!rst_n) begin
      seed_valid <= 4'd0;
    end else begin
      seed_valid <= {seed_valid[2:0], pair_valid};
    end
  end

  // Capture the tag
  // The tag is held until the pair enters the ring four cycles later, on the
  // first edge that can capture the next pair.
  always @(posedge clk) begin
    if (pair_valid) begin
      tag <= pair_tag;
      radius <= r_ref;
    end
  end

  assign seed_tag = tag;
  assign seed_read = seed_valid[0];

  // Halve the opening angle
  wire signed [15:0] phi_difference = seed_phi_b - seed_phi_a;
  wire signed [16:0] difference_biased = {phi_difference[15], phi_difference} + 17'sd1;
  wire               difference_tie = ~difference_biased[0];
  wire        [15:0] half_angle_next = {difference_biased[16:2], difference_biased[1] & ~difference_tie};

  always @(posedge clk) begin
    if (seed_valid[0]) begin
      half_angle <= half_angle_next;
    end
  end

  // Look up the cosine of the half angle in the finish's pair table
  // The half angle lies within a quarter turn of zero, so the cosine is never
  // negative and the table returns it without the negation.
  wire [15:0] angle_biased = half_angle + 16'd32;
  wire        angle_tie = (angle_biased[5:0] == 6'd0);

  assign table_read = seed_valid[1];
  assign table_index = {angle_biased[15:7], angle_biased[6] & ~angle_tie};

  always @(posedge clk) begin
    if (seed_valid[1]) begin
      cosine <= table_cosine;
    end
  end

  // Scale the reference radius
  // The product is registered whole and rounded on the way into the ring,
  // because a multiply, a rounding and a clamp do not fit in one cycle.
  always @(posedge clk) begin
    if (seed_valid[2]) begin
      radius_product <= $signed({1'b0, radius}) * $signed(cosine);
    end
  end

  wire signed [31:0] radius_biased = $signed(radius_product) + 32'sd8192;
  wire               radius_tie = (radius_biased[13:0] == 14'd0);
  wire signed [17:0] radius_round = {radius_biased[31:15], radius_biased[14] & ~radius_tie};
  wire               radius_high = ~radius_round[17] & (radius_round[16:15] != 2'b00);
  wire               radius_low = radius_round[17] & (radius_round[16:15] != 2'b11);
  wire        [15:0] arc_length = radius_high ? 16'h7fff : (radius_low ? 16'h8000 : radius_round[15:0]);

  assign enter_valid = seed_valid[3];
  assign enter_arc_length = arc_length;
  assign busy = |seed_valid;

  // Check the pair spacing and the multiplier operands
  pair_spacing: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(pair_valid && (|seed_valid[2:0])));
  radius_hold: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) seed_valid[0] || $stable(radius));
  cosine_hold: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) seed_valid[2] || $stable(cosine));

endmodule
