// Refit finish

module dtf_finish (
  input             clk,
  input             rst_n,
  input             start_valid,
  input      [15:0] start_curv_a,
  input      [15:0] start_phi_a,
  input      [15:0] start_tanl_a,
  input      [15:0] start_curv_b,
  input      [15:0] start_phi_b,
  input      [15:0] start_tanl_b,
  input      [4:0]  start_pos_index,
  input      [4:0]  start_neg_index,
  input      [15:0] start_arc_length_a,
  input      [15:0] start_arc_length_b,
  input      [15:0] start_vertex_x,
  input      [15:0] start_vertex_y,
  // Pair table shared with the seed
  input             seed_table_read,
  input      [9:0]  seed_table_index,
  output     [15:0] seed_table_cosine,
  output reg        result_valid,
  output reg [63:0] result,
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

  // A pair arrives at most once every four cycles, so each of the four
  // multipliers serves four products of a pair, one in each cycle phase. A
  // value written at offset f is read no later than offset f + 4, before the
  // next pair overwrites it. Each bit of a unit's slot mask is an offset at
  // which the unit multiplies. The product is registered whole and rounded at
  // the next offset, because a multiply, a rounding and a clamp do not fit in
  // one cycle.
  localparam integer   OFFSETS = 15;
  localparam [14:0]    UNIT0_SLOTS = 15'b000000010000111;
  localparam [14:0]    UNIT1_SLOTS = 15'b000001010000101;
  localparam [14:0]    UNIT2_SLOTS = 15'b000100101100000;
  localparam [14:0]    UNIT3_SLOTS = 15'b010100101000000;

  // Round half to even: add half an LSB, then clear the result LSB when the
  // dropped bits were exactly one half.

  reg [OFFSETS-1:0] finish_valid;

  // Pair fields
  reg [15:0] vertex_x;
  reg [15:0] vertex_y;
  reg [15:0] curv_a;
  reg [15:0] curv_b;
  reg [15:0] phi_a;
  reg [15:0] phi_b;
  reg [15:0] tanl_a;
  reg [15:0] tanl_b;
  reg [9:0]  pair_index_0;
  reg [9:0]  pair_index_4;
  reg [9:0]  pair_index_8;
  reg [9:0]  pair_index_12;

  // Multiplier operands and products
  reg [16:0] unit0_a;
  reg [15:0] unit0_b;
  reg [16:0] unit1_a;
  reg [15:0] unit1_b;
  reg [17:0] unit2_a;
  reg [17:0] unit2_b;
  reg [17:0] unit3_a;
  reg [20:0] unit3_b;
  reg [32:0] unit0_out;
  reg [32:0] unit1_out;
  reg [35:0] unit2_out;
  reg [38:0] unit3_out;

  // Intermediate values
  reg [15:0] curv_magnitude_a;
  reg [15:0] curv_magnitude_b;
  reg [15:0] tanl_magnitude_a;
  reg [15:0] tanl_magnitude_b;
  reg [15:0] turn_a;
  reg [15:0] turn_b;
  reg [9:0]  sine_index_a;
  reg [9:0]  sine_index_b;
  reg [15:0] pt_a;
  reg [15:0] pt_b;
  reg [15:0] sec_a;
  reg [15:0] sec_b;
  reg [15:0] ux_a;
  reg [15:0] uy_a;
  reg [15:0] uy_a_copy;
  reg [15:0] ux_b;
  reg [15:0] uy_b;
  reg [19:0] tanl_product;
  reg [18:0] sec_product;
  reg [20:0] sec_minus_tanl;
  reg [31:0] vertex_square_x;
  reg [15:0] radius_4;
  reg [15:0] radius_8;
  reg [15:0] radius_12;
  reg [15:0] pt_product_8;
  reg [15:0] pt_product_12;
  reg [17:0] px_a;
  reg [17:0] py_a;
  reg [17:0] px_b;
  reg [17:0] py_b;
  reg [31:0] cos_product_x;
  reg [15:0] cos_sum;
  reg [19:0] opening;
  reg [15:0] key;

  // Advance offset valid bits
  always @(posedge clk) begin
    if (!rst_n) begin
      finish_valid <= {OFFSETS{1'b0}};
    end else begin
      finish_valid <= {finish_valid[OFFSETS-2:0], start_valid};
    end
  end

  // Capture the pair
  always @(posedge clk) begin
    if (start_valid) begin
      vertex_x <= start_vertex_x;
      vertex_y <= start_vertex_y;
      curv_a <= start_curv_a;
      curv_b <= start_curv_b;
      phi_a <= start_phi_a;
      phi_b <= start_phi_b;
      tanl_a <= start_tanl_a;
      tanl_b <= start_tanl_b;
      pair_index_0 <= {start_pos_index, start_neg_index};
    end
  end

  // Load the multiplier operands
  wire [14:0] load_slots = {finish_valid[13:0], start_valid};
  wire        unit0_load = |(load_slots & UNIT0_SLOTS);
  wire        unit1_load = |(load_slots & UNIT1_SLOTS);
  wire        unit2_load = |(load_slots & UNIT2_SLOTS);
  wire        unit3_load = |(load_slots & UNIT3_SLOTS);

  always @(posedge clk) begin
    if (unit0_load) begin
      case (1'b1)
        start_valid: begin
          unit0_a <= {start_curv_a[15], start_curv_a};
          unit0_b <= start_arc_length_a;
        end
        finish_valid[0]: begin
          unit0_a <= {vertex_x[15], vertex_x};
          unit0_b <= vertex_x;
        end
        finish_valid[1]: begin
          unit0_a <= {tanl_a[15], tanl_a};
          unit0_b <= tanl_b;
        end
        default: begin
          unit0_a <= {ux_a[15], ux_a};
          unit0_b <= ux_b;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (unit1_load) begin
      case (1'b1)
        start_valid: begin
          unit1_a <= {start_curv_b[15], start_curv_b};
          unit1_b <= start_arc_length_b;
        end
        finish_valid[1]: begin
          unit1_a <= {vertex_y[15], vertex_y};
          unit1_b <= vertex_y;
        end
        finish_valid[6]: begin
          unit1_a <= {1'b0, pt_a};
          unit1_b <= uy_a;
        end
        default: begin
          unit1_a <= {uy_a_copy[15], uy_a_copy};
          unit1_b <= uy_b;
        end
      endcase
    end
  end

  // Sum the pair momentum while loading its square
  wire [17:0] pair_px = px_a + px_b;
  wire [17:0] pair_py = py_a + py_b;

  always @(posedge clk) begin
    if (unit2_load) begin
      case (1'b1)
        finish_valid[4]: begin
          unit2_a <= {2'b00, sec_a};
          unit2_b <= {2'b00, sec_b};
        end
        finish_valid[5]: begin
          unit2_a <= {2'b00, pt_a};
          unit2_b <= {{2{ux_a[15]}}, ux_a};
        end
        finish_valid[7]: begin
          unit2_a <= {2'b00, pt_b};
          unit2_b <= {{2{ux_b[15]}}, ux_b};
        end
        default: begin
          unit2_a <= pair_px;
          unit2_b <= pair_px;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (unit3_load) begin
      case (1'b1)
        finish_valid[5]: begin
          unit3_a <= {2'b00, pt_a};
          unit3_b <= {5'd0, pt_b};
        end
        finish_valid[7]: begin
          unit3_a <= {2'b00, pt_b};
          unit3_b <= {{5{uy_b[15]}}, uy_b};
        end
        finish_valid[10]: begin
          unit3_a <= pair_py;
          unit3_b <= {{3{pair_py[17]}}, pair_py};
        end
        default: begin
          unit3_a <= {2'b00, pt_product_12};
          unit3_b <= {1'b0, opening};
        end
      endcase
    end
  end

  // Multiply and register the products whole
  always @(posedge clk) begin
    if (|(finish_valid & UNIT0_SLOTS)) begin
      unit0_out <= $signed(unit0_a) * $signed(unit0_b);
    end
    if (|(finish_valid & UNIT1_SLOTS)) begin
      unit1_out <= $signed(unit1_a) * $signed(unit1_b);
    end
    if (|(finish_valid & UNIT2_SLOTS)) begin
      unit2_out <= $signed(unit2_a) * $signed(unit2_b);
    end
    if (|(finish_valid & UNIT3_SLOTS)) begin
      unit3_out <= $signed(unit3_a) * $signed(unit3_b);
    end
  end

  // Round the products
  wire signed [32:0] unit0_biased_12 = $signed(unit0_out) + 33'sd2048;
  wire signed [32:0] unit1_biased_12 = $signed(unit1_out) + 33'sd2048;
  wire signed [32:0] unit1_biased_14 = $signed(unit1_out) + 33'sd8192;
  wire signed [35:0] unit2_biased_12 = $signed(unit2_out) + 36'sd2048;
  wire signed [35:0] unit2_biased_14 = $signed(unit2_out) + 36'sd8192;
  wire signed [38:0] unit3_biased_14 = $signed(unit3_out) + 39'sd8192;
  wire signed [38:0] unit3_biased_16 = $signed(unit3_out) + 39'sd32768;
  wire               unit0_tie_12 = (unit0_biased_12[11:0] == 12'd0);
  wire               unit1_tie_12 = (unit1_biased_12[11:0] == 12'd0);
  wire               unit1_tie_14 = (unit1_biased_14[13:0] == 14'd0);
  wire               unit2_tie_12 = (unit2_biased_12[11:0] == 12'd0);
  wire               unit2_tie_14 = (unit2_biased_14[13:0] == 14'd0);
  wire               unit3_tie_14 = (unit3_biased_14[13:0] == 14'd0);
  wire               unit3_tie_16 = (unit3_biased_16[15:0] == 16'd0);

  // Take magnitudes (offset 0)
  always @(posedge clk) begin
    if (finish_valid[0]) begin
      curv_magnitude_a <= curv_a[15] ? (16'd0 - curv_a) : curv_a;
      curv_magnitude_b <= curv_b[15] ? (16'd0 - curv_b) : curv_b;
      tanl_magnitude_a <= tanl_a[15] ? (16'd0 - tanl_a) : tanl_a;
      tanl_magnitude_b <= tanl_b[15] ? (16'd0 - tanl_b) : tanl_b;
    end
  end

  // Round the turn angles (offset 1, F1)
  always @(posedge clk) begin
    if (finish_valid[1]) begin
      turn_a <= {unit0_biased_12[27:13], unit0_biased_12[12] & ~unit0_tie_12};
      turn_b <= {unit1_biased_12[27:13], unit1_biased_12[12] & ~unit1_tie_12};
    end
  end

  // Look up momenta and dip secants (offsets 2 and 3, F2 and F6)
  wire [15:0] curv_magnitude = finish_valid[2] ? curv_magnitude_a : curv_magnitude_b;
  wire [15:0] tanl_magnitude = finish_valid[2] ? tanl_magnitude_a : tanl_magnitude_b;
  wire [16:0] pt_biased = {1'b0, curv_magnitude} + 17'd64;
  wire [9:0]  pt_round = {pt_biased[16:8], pt_biased[7] & (pt_biased[6:0] != 7'd0)};
  wire [7:0]  pt_index = (pt_round > 10'd255) ? 8'd255 : ((pt_round < 10'd1) ? 8'd1 : pt_round[7:0]);
  wire [16:0] sec_biased = {1'b0, tanl_magnitude} + 17'd128;
  wire [7:0]  sec_index = {sec_biased[15:9], sec_biased[8] & (sec_biased[7:0] != 8'd0)};
  wire [15:0] pt_value;
  wire [15:0] sec_value;

  dtf_recip_rom u_pt (
    .index (pt_index),
    .value (pt_value)
  );

  dtf_sec_rom u_sec (
    .index (sec_index),
    .value (sec_value)
  );

  // The dip secant index needs no clamp, because abs(tanl) is at most 32768.
  always @(posedge clk) begin
    if (finish_valid[2]) begin
      pt_a <= pt_value;
      sec_a <= sec_value;
    end
    if (finish_valid[3]) begin
      pt_b <= pt_value;
      sec_b <= sec_value;
    end
  end

  // Form direction indices and keep the vertex x square (offset 2)
  wire [15:0] phi_biased_a = phi_a + turn_a + 16'd32;
  wire [15:0] phi_biased_b = phi_b + turn_b + 16'd32;

  always @(posedge clk) begin
    if (finish_valid[2]) begin
      sine_index_a <= {phi_biased_a[15:7], phi_biased_a[6] & (phi_biased_a[5:0] != 6'd0)};
      sine_index_b <= {phi_biased_b[15:7], phi_biased_b[6] & (phi_biased_b[5:0] != 6'd0)};
      vertex_square_x <= unit0_out[31:0];
    end
  end

  // Look up the directions and the seed's cosine (offsets 3 and 4, F1)
  // The seed asks in phase e + 2 of its engine and the finish in phases e and
  // e + 1, so the three requests never meet.
  wire        table_read_a = finish_valid[3];
  wire        table_read_b = finish_valid[4];
  wire [9:0]  table_index = ({10{seed_table_read}} & seed_table_index)
                          | ({10{table_read_a}} & sine_index_a)
                          | ({10{table_read_b}} & sine_index_b);
  wire [15:0] table_sine;
  wire [15:0] table_cosine;

  dtf_pair_rom u_direction (
    .index            (table_index),
    .sine             (table_sine),
    .cosine           (table_cosine),
    .cosine_magnitude (seed_table_cosine)
  );

  // Round the tan lambda product and the vertex radius (offset 3, F7 and F10)
  wire [32:0] radius_biased = {1'b0, vertex_square_x} + {1'b0, unit1_out[31:0]} + 33'd8192;
  wire [18:0] radius_round = {radius_biased[32:15], radius_biased[14] & (radius_biased[13:0] != 14'd0)};

  always @(posedge clk) begin
    if (finish_valid[3]) begin
      tanl_product <= {unit0_biased_12[31:13], unit0_biased_12[12] & ~unit0_tie_12};
      radius_4 <= (radius_round > 19'd65535) ? 16'hffff : radius_round[15:0];
      pair_index_4 <= pair_index_0;
    end
  end

  // Take the directions of A and B
  always @(posedge clk) begin
    if (table_read_a) begin
      ux_a <= table_cosine;
      uy_a <= table_sine;
    end
    if (table_read_b) begin
      ux_b <= table_cosine;
      uy_b <= table_sine;
    end
  end

  // Copy uyA for its second product (offset 7, F7)
  // The next pair can load uy_a on this same edge, and unit 1 still needs
  // this pair's value at offset 8.
  always @(posedge clk) begin
    if (finish_valid[7]) begin
      uy_a_copy <= uy_a;
    end
  end

  // Round the dip term (offsets 6 and 7, F7)
  always @(posedge clk) begin
    if (finish_valid[6]) begin
      sec_product <= {unit2_biased_12[30:13], unit2_biased_12[12] & ~unit2_tie_12};
    end
    if (finish_valid[7]) begin
      sec_minus_tanl <= $signed({2'b00, sec_product}) - $signed({tanl_product[19], tanl_product});
    end
  end

  // Round momentum A and the momentum product (offsets 7 and 8, F3 and F8)
  always @(posedge clk) begin
    if (finish_valid[7]) begin
      px_a <= {unit2_biased_14[31:15], unit2_biased_14[14] & ~unit2_tie_14};
      pt_product_8 <= {unit3_biased_16[31:17], unit3_biased_16[16] & ~unit3_tie_16};
      radius_8 <= radius_4;
      pair_index_8 <= pair_index_4;
    end
    if (finish_valid[8]) begin
      py_a <= {unit1_biased_14[31:15], unit1_biased_14[14] & ~unit1_tie_14};
      cos_product_x <= unit0_out[31:0];
    end
  end

  // Round momentum B (offset 9, F3)
  always @(posedge clk) begin
    if (finish_valid[9]) begin
      px_b <= {unit2_biased_14[31:15], unit2_biased_14[14] & ~unit2_tie_14};
      py_b <= {unit3_biased_14[31:15], unit3_biased_14[14] & ~unit3_tie_14};
    end
  end

  // Sum the azimuth term (offset 10, F7)
  wire signed [32:0] cos_biased = $signed(cos_product_x) + $signed(unit1_out[31:0]) + 33'sd32768;
  wire signed [16:0] cos_round = {cos_biased[32:17], cos_biased[16] & (cos_biased[15:0] != 16'd0)};

  always @(posedge clk) begin
    if (finish_valid[10]) begin
      cos_sum <= cos_round[15:0];
    end
  end

  // Clamp the opening term (offset 11, F7)
  wire signed [21:0] opening_full = $signed({sec_minus_tanl[20], sec_minus_tanl}) - $signed(cos_sum);

  always @(posedge clk) begin
    if (finish_valid[11]) begin
      opening <= opening_full[21] ? 20'd0 : ((opening_full[20] != 1'b0) ? 20'hfffff : opening_full[19:0]);
      pt_product_12 <= pt_product_8;
      radius_12 <= radius_8;
      pair_index_12 <= pair_index_8;
    end
  end

  // Round pair pT squared (offset 12, F5)
  wire [35:0] key_biased = {1'b0, unit2_out[34:0]} + {1'b0, unit3_out[34:0]} + 36'd131072;
  wire [17:0] key_round = {key_biased[35:19], key_biased[18] & (key_biased[17:0] != 18'd0)};

  always @(posedge clk) begin
    if (finish_valid[12]) begin
      key <= (key_round > 18'd65535) ? 16'hffff : key_round[15:0];
    end
  end

  // Round the mass and write the result (offset 14, F9)
  wire [24:0] mass_round = {unit3_biased_14[38:15], unit3_biased_14[14] & ~unit3_tie_14};
  wire [15:0] mass = (mass_round > 25'd65535) ? 16'hffff : mass_round[15:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= finish_valid[14];
    end
  end

  always @(posedge clk) begin
    if (finish_valid[14]) begin
      result <= {key, pair_index_12, mass, radius_12, 6'd0};
    end
  end

  assign busy = (|finish_valid) | result_valid;

  // Check the pair spacing, the shared table and the multiplier operands
  spacing: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(start_valid && (|finish_valid[2:0])));
  direction_table_single: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
                                           $onehot0({seed_table_read, table_read_a, table_read_b}))
    else $error("two requests met at the shared pair table");
  unit0_hold: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) (|(finish_valid & UNIT0_SLOTS))
    || ($stable(unit0_a) && $stable(unit0_b)));
  unit1_hold: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) (|(finish_valid & UNIT1_SLOTS))
    || ($stable(unit1_a) && $stable(unit1_b)));
  unit2_hold: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) (|(finish_valid & UNIT2_SLOTS))
    || ($stable(unit2_a) && $stable(unit2_b)));
  unit3_hold: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) (|(finish_valid & UNIT3_SLOTS))
    || ($stable(unit3_a) && $stable(unit3_b)));

endmodule
