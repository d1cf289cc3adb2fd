// Closest-approach ring

module dtf_iter_ring (
  input             clk,
  input             rst_n,
  input             enter_valid,
  input      [6:0]  enter_tag,
  input      [15:0] enter_arc_length,
  // Ring entry read
  output     [6:0]  entry_tag,
  input      [15:0] entry_curv_a,
  input      [15:0] entry_curv_b,
  output            entry_read,
  // Ring azimuth read
  output     [6:0]  azimuth_tag,
  input      [15:0] azimuth_phi_a,
  input      [15:0] azimuth_phi_b,
  output            azimuth_read,
  // Exit to the finish
  output            exit_valid,
  output     [6:0]  exit_tag,
  output     [15:0] exit_arc_length_a,
  output     [15:0] exit_arc_length_b,
  output     [15:0] exit_vertex_x,
  output     [15:0] exit_vertex_y,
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

  // A pair that enters at cycle 4k passes stage 0 again at 4k + L, 4k + 2L and
  // 4k + 3L and leaves at 4k + 4L. Later pairs enter only at multiples of four
  // cycles after it, and L odd makes jL (j = 1 to 3) never a multiple of four,
  // so an entering pair never finds stage 0 taken by a returning one.
  localparam integer STAGES = 17;
  localparam [1:0]   LAST_PASS = 2'd3;

  // Round half to even: add half an LSB, then clear the result LSB when the
  // dropped bits were exactly one half.

  integer stage;

  // Pair record, carried around the whole ring
  reg [STAGES-1:0] stage_valid;
  reg [1:0]        pass [0:STAGES-1];
  reg [6:0]        tag [0:STAGES-1];
  reg [15:0]       arc_a [0:STAGES-1];
  reg [15:0]       arc_b [0:STAGES-1];

  // Directions, points and vertex, carried while later stages need them
  reg [15:0] ux_a [4:14];
  reg [15:0] uy_a [4:14];
  reg [15:0] ux_b [4:14];
  reg [15:0] uy_b [4:14];
  reg [15:0] point_x_a [6:13];
  reg [15:0] point_y_a [6:13];
  reg [15:0] point_x_b [6:13];
  reg [15:0] point_y_b [6:13];
  reg [15:0] vertex_x [14:16];
  reg [15:0] vertex_y [14:16];
  reg        d_negative [6:8];
  reg [15:0] recip [7:9];

  // Values of single stages
  reg [15:0] curv_a;
  reg [15:0] curv_b;
  reg [31:0] turn_product_a;
  reg [31:0] turn_product_b;
  reg [15:0] turn_a;
  reg [15:0] turn_b;
  reg [15:0] half_turn_a;
  reg [15:0] half_turn_b;
  reg [9:0]  phi_index_a;
  reg [9:0]  phi_index_b;
  reg [9:0]  psi_index_a;
  reg [9:0]  psi_index_b;
  reg [15:0] hx_a;
  reg [15:0] hy_a;
  reg [15:0] hx_b;
  reg [15:0] hy_b;
  reg [31:0] point_product_xa;
  reg [31:0] point_product_ya;
  reg [31:0] point_product_xb;
  reg [31:0] point_product_yb;
  reg [31:0] cross_ab;
  reg [31:0] cross_ba;
  reg [15:0] d_magnitude;
  reg [16:0] wx;
  reg [16:0] wy;
  reg [32:0] normal_ab;
  reg [32:0] normal_ba;
  reg [16:0] n_signed;
  reg [33:0] step_product;
  reg [15:0] step;
  reg [31:0] offset_product_x;
  reg [31:0] offset_product_y;
  reg [17:0] offset_x;
  reg [17:0] offset_y;
  reg [16:0] dx_a;
  reg [16:0] dy_a;
  reg [16:0] dx_b;
  reg [16:0] dy_b;
  reg [32:0] project_x_a;
  reg [32:0] project_y_a;
  reg [32:0] project_x_b;
  reg [32:0] project_y_b;
  reg [19:0] arc_step_a;
  reg [19:0] arc_step_b;

  wire returning = stage_valid[STAGES-1] & (pass[STAGES-1] != LAST_PASS);
  wire leaving = stage_valid[STAGES-1] & (pass[STAGES-1] == LAST_PASS);
  wire [15:0] arc_next_a;
  wire [15:0] arc_next_b;

  // Advance valid bits and pass counts
  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= {STAGES{1'b0}};
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], enter_valid | returning};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      for (stage = 0; stage < STAGES; stage = stage + 1) begin
        pass[stage] <= 2'd0;
      end
    end else begin
      if (enter_valid) begin
        pass[0] <= 2'd0;
      end else if (returning) begin
        pass[0] <= pass[STAGES-1] + 2'd1;
      end
      for (stage = 1; stage < STAGES; stage = stage + 1) begin
        if (stage_valid[stage-1]) begin
          pass[stage] <= pass[stage-1];
        end
      end
    end
  end

  // Move the pair record along the ring
  always @(posedge clk) begin
    if (enter_valid) begin
      tag[0] <= enter_tag;
      arc_a[0] <= enter_arc_length;
      arc_b[0] <= enter_arc_length;
    end else if (returning) begin
      tag[0] <= tag[STAGES-1];
      arc_a[0] <= arc_next_a;
      arc_b[0] <= arc_next_b;
    end
    for (stage = 1; stage < STAGES; stage = stage + 1) begin
      if (stage_valid[stage-1]) begin
        tag[stage] <= tag[stage-1];
        arc_a[stage] <= arc_a[stage-1];
        arc_b[stage] <= arc_b[stage-1];
      end
    end
  end

  // Read the curvatures with the record (stage 0, P1)
  // The curvatures are registered here so that the turn multipliers start
  // from registers.
  assign entry_tag = enter_valid ? enter_tag : tag[STAGES-1];
  assign entry_read = enter_valid | returning;

  always @(posedge clk) begin
    if (enter_valid | returning) begin
      curv_a <= entry_curv_a;
      curv_b <= entry_curv_b;
    end
  end

  // Carry directions, points, signs, reciprocals and vertex
  always @(posedge clk) begin
    for (stage = 5; stage <= 14; stage = stage + 1) begin
      if (stage_valid[stage-1]) begin
        ux_a[stage] <= ux_a[stage-1];
        uy_a[stage] <= uy_a[stage-1];
        ux_b[stage] <= ux_b[stage-1];
        uy_b[stage] <= uy_b[stage-1];
      end
    end
    for (stage = 7; stage <= 13; stage = stage + 1) begin
      if (stage_valid[stage-1]) begin
        point_x_a[stage] <= point_x_a[stage-1];
        point_y_a[stage] <= point_y_a[stage-1];
        point_x_b[stage] <= point_x_b[stage-1];
        point_y_b[stage] <= point_y_b[stage-1];
      end
    end
    for (stage = 7; stage <= 8; stage = stage + 1) begin
      if (stage_valid[stage-1]) begin
        d_negative[stage] <= d_negative[stage-1];
      end
    end
    for (stage = 8; stage <= 9; stage = stage + 1) begin
      if (stage_valid[stage-1]) begin
        recip[stage] <= recip[stage-1];
      end
    end
    for (stage = 15; stage <= 16; stage = stage + 1) begin
      if (stage_valid[stage-1]) begin
        vertex_x[stage] <= vertex_x[stage-1];
        vertex_y[stage] <= vertex_y[stage-1];
      end
    end
  end

  // Turn each track to its arc length (stage 0, P1)
  always @(posedge clk) begin
    if (stage_valid[0]) begin
      turn_product_a <= $signed(curv_a) * $signed(arc_a[0]);
      turn_product_b <= $signed(curv_b) * $signed(arc_b[0]);
    end
  end

  // Round the turns (stage 1, P1)
  wire signed [31:0] turn_biased_a = $signed(turn_product_a) + 32'sd2048;
  wire signed [31:0] turn_biased_b = $signed(turn_product_b) + 32'sd2048;
  wire signed [31:0] half_biased_a = $signed(turn_product_a) + 32'sd4096;
  wire signed [31:0] half_biased_b = $signed(turn_product_b) + 32'sd4096;
  wire               turn_tie_a = (turn_biased_a[11:0] == 12'd0);
  wire               turn_tie_b = (turn_biased_b[11:0] == 12'd0);
  wire               half_tie_a = (half_biased_a[12:0] == 13'd0);
  wire               half_tie_b = (half_biased_b[12:0] == 13'd0);

  always @(posedge clk) begin
    if (stage_valid[1]) begin
      turn_a <= {turn_biased_a[27:13], turn_biased_a[12] & ~turn_tie_a};
      turn_b <= {turn_biased_b[27:13], turn_biased_b[12] & ~turn_tie_b};
      half_turn_a <= {half_biased_a[28:14], half_biased_a[13] & ~half_tie_a};
      half_turn_b <= {half_biased_b[28:14], half_biased_b[13] & ~half_tie_b};
    end
  end

  // Read the azimuths and round the direction indices (stage 2, P1 and P2)
  assign azimuth_tag = tag[2];
  assign azimuth_read = stage_valid[2];

  wire [15:0] phi_biased_a = azimuth_phi_a + turn_a + 16'd32;
  wire [15:0] phi_biased_b = azimuth_phi_b + turn_b + 16'd32;
  wire [15:0] psi_biased_a = azimuth_phi_a + half_turn_a + 16'd32;
  wire [15:0] psi_biased_b = azimuth_phi_b + half_turn_b + 16'd32;

  always @(posedge clk) begin
    if (stage_valid[2]) begin
      phi_index_a <= {phi_biased_a[15:7], phi_biased_a[6] & (phi_biased_a[5:0] != 6'd0)};
      phi_index_b <= {phi_biased_b[15:7], phi_biased_b[6] & (phi_biased_b[5:0] != 6'd0)};
      psi_index_a <= {psi_biased_a[15:7], psi_biased_a[6] & (psi_biased_a[5:0] != 6'd0)};
      psi_index_b <= {psi_biased_b[15:7], psi_biased_b[6] & (psi_biased_b[5:0] != 6'd0)};
    end
  end

  // Look up directions and chord directions (stage 3, P2)
  wire [15:0] ux_value_a;
  wire [15:0] uy_value_a;
  wire [15:0] hx_value_a;
  wire [15:0] hy_value_a;
  wire [15:0] ux_value_b;
  wire [15:0] uy_value_b;
  wire [15:0] hx_value_b;
  wire [15:0] hy_value_b;

  dtf_pair_rom u_direction_a (
    .index            (phi_index_a),
    .sine             (uy_value_a),
    .cosine           (ux_value_a),
    .cosine_magnitude ()
  );

  dtf_pair_rom u_chord_a (
    .index            (psi_index_a),
    .sine             (hy_value_a),
    .cosine           (hx_value_a),
    .cosine_magnitude ()
  );

  dtf_pair_rom u_direction_b (
    .index            (phi_index_b),
    .sine             (uy_value_b),
    .cosine           (ux_value_b),
    .cosine_magnitude ()
  );

  dtf_pair_rom u_chord_b (
    .index            (psi_index_b),
    .sine             (hy_value_b),
    .cosine           (hx_value_b),
    .cosine_magnitude ()
  );

  always @(posedge clk) begin
    if (stage_valid[3]) begin
      ux_a[4] <= ux_value_a;
      uy_a[4] <= uy_value_a;
      ux_b[4] <= ux_value_b;
      uy_b[4] <= uy_value_b;
      hx_a <= hx_value_a;
      hy_a <= hy_value_a;
      hx_b <= hx_value_b;
      hy_b <= hy_value_b;
    end
  end

  // Multiply the points and cross the tangents (stage 4, P3 and P4)
  always @(posedge clk) begin
    if (stage_valid[4]) begin
      point_product_xa <= $signed(arc_a[4]) * $signed(hx_a);
      point_product_ya <= $signed(arc_a[4]) * $signed(hy_a);
      point_product_xb <= $signed(arc_b[4]) * $signed(hx_b);
      point_product_yb <= $signed(arc_b[4]) * $signed(hy_b);
      cross_ab <= $signed(ux_a[4]) * $signed(uy_b[4]);
      cross_ba <= $signed(uy_a[4]) * $signed(ux_b[4]);
    end
  end

  // Round the points and the tangent sine (stage 5, P3 and P4)
  // Round both signs of the difference side by side so that the magnitude
  // needs no negation after the rounding.
  wire signed [31:0] point_biased_xa = $signed(point_product_xa) + 32'sd8192;
  wire signed [31:0] point_biased_ya = $signed(point_product_ya) + 32'sd8192;
  wire signed [31:0] point_biased_xb = $signed(point_product_xb) + 32'sd8192;
  wire signed [31:0] point_biased_yb = $signed(point_product_yb) + 32'sd8192;
  wire signed [17:0] point_round_xa = {point_biased_xa[31:15], point_biased_xa[14] & (point_biased_xa[13:0] != 14'd0)};
  wire signed [17:0] point_round_ya = {point_biased_ya[31:15], point_biased_ya[14] & (point_biased_ya[13:0] != 14'd0)};
  wire signed [17:0] point_round_xb = {point_biased_xb[31:15], point_biased_xb[14] & (point_biased_xb[13:0] != 14'd0)};
  wire signed [17:0] point_round_yb = {point_biased_yb[31:15], point_biased_yb[14] & (point_biased_yb[13:0] != 14'd0)};
  wire signed [32:0] sine_difference = $signed(cross_ab) - $signed(cross_ba);
  wire signed [32:0] sine_negated = $signed(cross_ba) - $signed(cross_ab);
  wire signed [32:0] sine_biased = sine_difference + 33'sd8192;
  wire signed [32:0] negated_biased = sine_negated + 33'sd8192;
  wire signed [18:0] sine_round = {sine_biased[32:15], sine_biased[14] & (sine_biased[13:0] != 14'd0)};
  wire signed [18:0] negated_round = {negated_biased[32:15], negated_biased[14] & (negated_biased[13:0] != 14'd0)};
  wire               sine_negative = sine_round[18];
  wire        [15:0] magnitude_positive = (sine_round > 19'sd32767) ? 16'd32767 : sine_round[15:0];
  wire        [15:0] magnitude_negative = (negated_round > 19'sd32768) ? 16'd32768 : negated_round[15:0];

  always @(posedge clk) begin
    if (stage_valid[5]) begin
      point_x_a[6] <= saturate_18(point_round_xa);
      point_y_a[6] <= saturate_18(point_round_ya);
      point_x_b[6] <= saturate_18(point_round_xb);
      point_y_b[6] <= saturate_18(point_round_yb);
      d_negative[6] <= sine_negative;
      d_magnitude <= sine_negative ? magnitude_negative : magnitude_positive;
    end
  end

  // Look up the reciprocal and offset the points (stage 6, P5 and P7)
  wire [16:0] recip_biased = {1'b0, d_magnitude} + 17'd32;
  wire [10:0] recip_round = {recip_biased[16:7], recip_biased[6] & (recip_biased[5:0] != 6'd0)};
  wire [7:0]  recip_index = (recip_round > 11'd255) ? 8'd255 : ((recip_round < 11'd4) ? 8'd4 : recip_round[7:0]);
  wire [15:0] recip_value;

  dtf_recip_rom u_recip (
    .index (recip_index),
    .value (recip_value)
  );

  always @(posedge clk) begin
    if (stage_valid[6]) begin
      recip[7] <= recip_value;
      wx <= {point_x_b[6][15], point_x_b[6]} - {point_x_a[6][15], point_x_a[6]};
      wy <= {point_y_b[6][15], point_y_b[6]} - {point_y_a[6][15], point_y_a[6]};
    end
  end

  // Cross the normals (stage 7, P6)
  always @(posedge clk) begin
    if (stage_valid[7]) begin
      normal_ab <= $signed(wx) * $signed(uy_b[7]);
      normal_ba <= $signed(wy) * $signed(ux_b[7]);
    end
  end

  // Sign the normal distance (stage 8, P6 and P8)
  // The sign of D is applied here by swapping the operands, because rhe is
  // symmetric. Only the clamp limits then differ, as -sat(x) lies in
  // -32767 to 32768.
  wire signed [33:0] normal_difference = d_negative[8] ? ($signed(normal_ba) - $signed(normal_ab)) : ($signed(normal_ab) - $signed(normal_ba));
  wire signed [33:0] normal_biased = normal_difference + 34'sd8192;
  wire signed [19:0] normal_round = {normal_biased[33:15], normal_biased[14] & (normal_biased[13:0] != 14'd0)};
  wire signed [19:0] normal_max = d_negative[8] ? 20'sd32768 : 20'sd32767;
  wire signed [19:0] normal_min = d_negative[8] ? -20'sd32767 : -20'sd32768;
  wire signed [19:0] normal_clamped = (normal_round > normal_max) ? normal_max : ((normal_round < normal_min) ? normal_min : normal_round);

  always @(posedge clk) begin
    if (stage_valid[8]) begin
      n_signed <= normal_clamped[16:0];
    end
  end

  // Multiply the step along tangent A (stage 9, P8)
  always @(posedge clk) begin
    if (stage_valid[9]) begin
      step_product <= $signed(n_signed) * $signed({1'b0, recip[9]});
    end
  end

  // Round and clamp the step (stage 10, P8)
  wire signed [33:0] step_biased = $signed(step_product) + 34'sd128;
  wire signed [25:0] step_round = {step_biased[33:9], step_biased[8] & (step_biased[7:0] != 8'd0)};
  wire               step_high = ~step_round[25] & (step_round[24:15] != 10'h000);
  wire               step_low = step_round[25] & (step_round[24:15] != 10'h3ff);

  always @(posedge clk) begin
    if (stage_valid[10]) begin
      step <= step_high ? 16'h7fff : (step_low ? 16'h8000 : step_round[15:0]);
    end
  end

  // Multiply the vertex offset from point A (stage 11, P9)
  always @(posedge clk) begin
    if (stage_valid[11]) begin
      offset_product_x <= $signed(step) * $signed(ux_a[11]);
      offset_product_y <= $signed(step) * $signed(uy_a[11]);
    end
  end

  // Round the vertex offset (stage 12, P9)
  wire signed [31:0] offset_biased_x = $signed(offset_product_x) + 32'sd8192;
  wire signed [31:0] offset_biased_y = $signed(offset_product_y) + 32'sd8192;

  always @(posedge clk) begin
    if (stage_valid[12]) begin
      offset_x <= {offset_biased_x[31:15], offset_biased_x[14] & (offset_biased_x[13:0] != 14'd0)};
      offset_y <= {offset_biased_y[31:15], offset_biased_y[14] & (offset_biased_y[13:0] != 14'd0)};
    end
  end

  // Clamp the vertex and offset it from both points (stage 13, P9 and P10)
  // The offsets are formed for each clamp outcome beside the sum, so that the
  // stage holds one adder instead of an adder, a clamp and a subtractor.
  wire signed [18:0] vertex_sum_x = $signed(point_x_a[13]) + $signed(offset_x);
  wire signed [18:0] vertex_sum_y = $signed(point_y_a[13]) + $signed(offset_y);
  wire signed [18:0] across_x = vertex_sum_x - $signed(point_x_b[13]);
  wire signed [18:0] across_y = vertex_sum_y - $signed(point_y_b[13]);
  wire               vertex_high_x = ~vertex_sum_x[18] & (vertex_sum_x[17:15] != 3'b000);
  wire               vertex_low_x = vertex_sum_x[18] & (vertex_sum_x[17:15] != 3'b111);
  wire               vertex_high_y = ~vertex_sum_y[18] & (vertex_sum_y[17:15] != 3'b000);
  wire               vertex_low_y = vertex_sum_y[18] & (vertex_sum_y[17:15] != 3'b111);
  wire signed [16:0] top_minus_xa = 17'sd32767 - $signed(point_x_a[13]);
  wire signed [16:0] top_minus_ya = 17'sd32767 - $signed(point_y_a[13]);
  wire signed [16:0] top_minus_xb = 17'sd32767 - $signed(point_x_b[13]);
  wire signed [16:0] top_minus_yb = 17'sd32767 - $signed(point_y_b[13]);
  wire signed [16:0] bottom_minus_xa = -17'sd32768 - $signed(point_x_a[13]);
  wire signed [16:0] bottom_minus_ya = -17'sd32768 - $signed(point_y_a[13]);
  wire signed [16:0] bottom_minus_xb = -17'sd32768 - $signed(point_x_b[13]);
  wire signed [16:0] bottom_minus_yb = -17'sd32768 - $signed(point_y_b[13]);

  always @(posedge clk) begin
    if (stage_valid[13]) begin
      vertex_x[14] <= vertex_high_x ? 16'h7fff : (vertex_low_x ? 16'h8000 : vertex_sum_x[15:0]);
      vertex_y[14] <= vertex_high_y ? 16'h7fff : (vertex_low_y ? 16'h8000 : vertex_sum_y[15:0]);
      dx_a <= vertex_high_x ? top_minus_xa : (vertex_low_x ? bottom_minus_xa : offset_x[16:0]);
      dy_a <= vertex_high_y ? top_minus_ya : (vertex_low_y ? bottom_minus_ya : offset_y[16:0]);
      dx_b <= vertex_high_x ? top_minus_xb : (vertex_low_x ? bottom_minus_xb : across_x[16:0]);
      dy_b <= vertex_high_y ? top_minus_yb : (vertex_low_y ? bottom_minus_yb : across_y[16:0]);
    end
  end

  // Project the offsets on the tangents (stage 14, P10)
  always @(posedge clk) begin
    if (stage_valid[14]) begin
      project_x_a <= $signed(dx_a) * $signed(ux_a[14]);
      project_y_a <= $signed(dy_a) * $signed(uy_a[14]);
      project_x_b <= $signed(dx_b) * $signed(ux_b[14]);
      project_y_b <= $signed(dy_b) * $signed(uy_b[14]);
    end
  end

  // Round the arc steps (stage 15, P10)
  wire signed [33:0] arc_biased_a = $signed(project_x_a) + $signed(project_y_a) + 34'sd8192;
  wire signed [33:0] arc_biased_b = $signed(project_x_b) + $signed(project_y_b) + 34'sd8192;

  always @(posedge clk) begin
    if (stage_valid[15]) begin
      arc_step_a <= {arc_biased_a[33:15], arc_biased_a[14] & (arc_biased_a[13:0] != 14'd0)};
      arc_step_b <= {arc_biased_b[33:15], arc_biased_b[14] & (arc_biased_b[13:0] != 14'd0)};
    end
  end

  // Move the arc lengths (stage 16, P10)
  wire signed [20:0] arc_sum_a = $signed(arc_a[16]) + $signed(arc_step_a);
  wire signed [20:0] arc_sum_b = $signed(arc_b[16]) + $signed(arc_step_b);

  assign arc_next_a = saturate_21(arc_sum_a);
  assign arc_next_b = saturate_21(arc_sum_b);

  // Exit after the last pass
  assign exit_valid = leaving;
  assign exit_tag = tag[STAGES-1];
  assign exit_arc_length_a = arc_next_a;
  assign exit_arc_length_b = arc_next_b;
  assign exit_vertex_x = vertex_x[STAGES-1];
  assign exit_vertex_y = vertex_y[STAGES-1];
  assign busy = |stage_valid;

  // Clamp to s16
  function [15:0] saturate_18;
    input [17:0] value;
    begin
      if (!value[17] && (value[16:15] != 2'b00)) begin
        saturate_18 = 16'h7fff;
      end else if (value[17] && (value[16:15] != 2'b11)) begin
        saturate_18 = 16'h8000;
      end else begin
        saturate_18 = value[15:0];
      end
    end
  endfunction

  function [15:0] saturate_21;
    input [20:0] value;
    begin
      if (!value[20] && (value[19:15] != 5'b00000)) begin
        saturate_21 = 16'h7fff;
      end else if (value[20] && (value[19:15] != 5'b11111)) begin
        saturate_21 = 16'h8000;
      end else begin
        saturate_21 = value[15:0];
      end
    end
  endfunction

  // Check the ring slot and the multiplier operands
  slot_free: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(enter_valid && returning));
  turn_hold: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) stage_valid[0]
    || ($stable(curv_a) && $stable(curv_b) && $stable(arc_a[0]) && $stable(arc_b[0])));
  point_hold: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) stage_valid[4]
    || ($stable(arc_a[4]) && $stable(arc_b[4]) && $stable(hx_a) && $stable(hy_a) && $stable(hx_b) && $stable(hy_b)
        && $stable(ux_a[4]) && $stable(uy_a[4]) && $stable(ux_b[4]) && $stable(uy_b[4])));
  normal_hold: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) stage_valid[7]
    || ($stable(wx) && $stable(wy) && $stable(uy_b[7]) && $stable(ux_b[7])));
  step_hold: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) stage_valid[9]
    || ($stable(n_signed) && $stable(recip[9])));
  offset_hold: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) stage_valid[11]
    || ($stable(step) && $stable(ux_a[11]) && $stable(uy_a[11])));
  project_hold: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) stage_valid[14]
    || ($stable(dx_a) && $stable(dy_a) && $stable(dx_b) && $stable(dy_b)
        && $stable(ux_a[14]) && $stable(uy_a[14]) && $stable(ux_b[14]) && $stable(uy_b[14])));

endmodule
