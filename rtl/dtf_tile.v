// Refit tile

module dtf_tile #(
  parameter N_ENGINES = dtf_config::N_ENGINES
) (
  input  wire        clk_trig,
  input  wire        rst_n,
  input  wire        dist_valid,
  input  wire [1:0]  dist_kind,
  input  wire        dist_sel,
  input  wire [4:0]  dist_index,
  input  wire [63:0] dist_data,
  input  wire        coll_pop,
  input  wire        scan_en,
  input  wire [1:0]  scan_in,
  output wire        coll_done,
  output wire        coll_valid,
  output wire [63:0] coll_data,
  output wire [1:0]  scan_out
);

  reg                    rst_local_n;

  // Arm the checks after a full-length reset
  // The checks arm once rst_local_n has been low for the specification's
  // minimum clk_trig reset of 16 cycles. The shorter random lows that the
  // synchronizer and spine stages pass on from a random start, as in
  // gate-level simulation, must not arm them. Only the checks read these
  // registers, and synthesis drops them.
  localparam ARM_CYCLES = 16;

  reg [4:0] reset_cycles = 5'd0;
  reg       checks_armed = 1'b0;

  always @(posedge clk_trig) begin
    if (rst_local_n) begin
      reset_cycles <= 5'd0;
    end else if (reset_cycles != ARM_CYCLES - 1) begin
      reset_cycles <= reset_cycles + 5'd1;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  reg                    dist_valid_q;
  reg  [1:0]             dist_kind_q;
  reg                    dist_sel_q;
  reg  [4:0]             dist_index_q;
  reg  [63:0]            dist_data_q;
  reg                    coll_pop_q;
  reg                    coll_done_seen;
  reg  [3:0]             pops_owed;
  reg                    pop_wake_q;
  reg                    pop_read_q;
  reg                    coll_valid_q;
  reg  [63:0]            coll_data_q;
  wire                   answer_valid;
  wire                   clk_root;
  wire                   clk_pair;
  wire                   clk_keeper;
  wire                   root_enable;
  wire                   pair_enable;
  wire                   keeper_enable;
  wire [N_ENGINES-1:0]   engine_enable;
  wire                   pos_load;
  wire [1:0]             pos_slot;
  wire                   neg_load;
  wire [2:0]             held_valid;
  wire [N_ENGINES-1:0]   issue;
  wire [15:0]            curv_max;
  wire [11:0]            z0_max;
  wire [3:0]             qual_min;
  wire [12:0]            dz_max;
  wire [14:0]            r_ref;
  wire [15:0]            m_lo;
  wire [15:0]            m_hi;
  wire [15:0]            r_lo;
  wire [15:0]            r_hi;
  wire                   pair_active;
  wire                   fifo_valid;
  wire                   fifo_valid_next;
  wire [6:0]             head_tag;
  wire [7*N_ENGINES-1:0] seed_tag;
  wire [16*N_ENGINES-1:0] seed_phi_a;
  wire [16*N_ENGINES-1:0] seed_phi_b;
  wire [N_ENGINES-1:0]   seed_read;
  wire [7*N_ENGINES-1:0] entry_tag;
  wire [16*N_ENGINES-1:0] entry_curv_a;
  wire [16*N_ENGINES-1:0] entry_curv_b;
  wire [N_ENGINES-1:0]   entry_read;
  wire [7*N_ENGINES-1:0] azimuth_tag;
  wire [16*N_ENGINES-1:0] azimuth_phi_a;
  wire [16*N_ENGINES-1:0] azimuth_phi_b;
  wire [N_ENGINES-1:0]   azimuth_read;
  wire [7*N_ENGINES-1:0] exit_tag;
  wire [16*N_ENGINES-1:0] exit_curv_a;
  wire [16*N_ENGINES-1:0] exit_phi_a;
  wire [16*N_ENGINES-1:0] exit_tanl_a;
  wire [16*N_ENGINES-1:0] exit_curv_b;
  wire [16*N_ENGINES-1:0] exit_phi_b;
  wire [16*N_ENGINES-1:0] exit_tanl_b;
  wire [5*N_ENGINES-1:0] exit_pos_index;
  wire [N_ENGINES-1:0]   exit_read;
  wire [N_ENGINES-1:0]   engine_busy;
  wire [N_ENGINES-1:0]   result_valid;
  wire [64*N_ENGINES-1:0] result;
  wire                   window_valid;
  wire [63:0]            window_data;
  wire                   keeper_head_valid;
  wire [63:0]            keeper_head_data;

  // Stage the reset locally. The port is synchronous already, and the extra
  // stage keeps the reset fanout inside the tile off the spine register.
  always @(posedge clk_trig) begin
    rst_local_n <= rst_n;
  end

  // Register the distribution word
  always @(posedge clk_trig) begin
    if (!rst_local_n) begin
      dist_valid_q <= 1'b0;
    end else begin
      dist_valid_q <= dist_valid;
    end
  end

  always @(posedge clk_trig) begin
    if (dist_valid) begin
      dist_kind_q <= dist_kind;
      dist_sel_q <= dist_sel;
      dist_index_q <= dist_index;
      dist_data_q <= dist_data;
    end
  end

  // Pop pipeline: pin register, keeper wake, keeper read
  always @(posedge clk_trig) begin
    if (!rst_local_n) begin
      coll_pop_q <= 1'b0;
      pop_wake_q <= 1'b0;
      pop_read_q <= 1'b0;
    end else begin
      coll_pop_q <= coll_pop;
      pop_wake_q <= coll_pop_q;
      pop_read_q <= pop_wake_q;
    end
  end

  // Register the answer, zero when no entry was found
  assign answer_valid = pop_read_q && keeper_head_valid;

  always @(posedge clk_trig) begin
    if (!rst_local_n) begin
      coll_valid_q <= 1'b0;
      coll_data_q <= 64'd0;
    end else begin
      coll_valid_q <= answer_valid;
      if (pop_read_q || coll_valid_q) begin
        coll_data_q <= answer_valid ? keeper_head_data : 64'd0;
      end
    end
  end

  assign coll_valid = coll_valid_q;
  assign coll_data = coll_data_q;

  // Scan chains are stitched after synthesis
  assign scan_out = 2'b00;

  // Control and gate enables
  dtf_tile_ctrl #(
    .N_ENGINES(N_ENGINES)
  ) u_ctrl (
    .clk(clk_trig),
    .rst_n(rst_local_n),
    .pin_valid(dist_valid),
    .pin_kind(dist_kind),
    .pin_sel(dist_sel),
    .word_valid(dist_valid_q),
    .word_kind(dist_kind_q),
    .word_sel(dist_sel_q),
    .word_index(dist_index_q),
    .word_data(dist_data_q),
    .pair_active(pair_active),
    .fifo_valid(fifo_valid),
    .fifo_valid_next(fifo_valid_next),
    .engine_busy(engine_busy),
    .result_valid(result_valid),
    .window_valid(window_valid),
    .keeper_head_valid(keeper_head_valid),
    .pop_wake(pop_wake_q),
    .pos_load(pos_load),
    .pos_slot(pos_slot),
    .neg_load(neg_load),
    .held_valid(held_valid),
    .issue(issue),
    .curv_max(curv_max),
    .z0_max(z0_max),
    .qual_min(qual_min),
    .dz_max(dz_max),
    .r_ref(r_ref),
    .m_lo(m_lo),
    .m_hi(m_hi),
    .r_lo(r_lo),
    .r_hi(r_hi),
    .root_enable(root_enable),
    .pair_enable(pair_enable),
    .keeper_enable(keeper_enable),
    .engine_enable(engine_enable),
    .coll_done(coll_done)
  );

  // Level 1 gate at the clock pin
  dtf_clock_gate u_gate_root (
    .clk(clk_trig),
    .enable(root_enable),
    .test_enable(scan_en),
    .gated_clk(clk_root)
  );

  // Pair former
  dtf_clock_gate u_gate_pair (
    .clk(clk_root),
    .enable(pair_enable),
    .test_enable(scan_en),
    .gated_clk(clk_pair)
  );

  dtf_pair_former #(
    .N_ENGINES(N_ENGINES)
  ) u_pair (
    .clk(clk_pair),
    .rst_n(rst_local_n),
    .pos_load(pos_load),
    .pos_slot(pos_slot),
    .neg_load(neg_load),
    .word_index(dist_index_q),
    .word_data(dist_data_q),
    .held_valid(held_valid),
    .curv_max(curv_max),
    .z0_max(z0_max),
    .qual_min(qual_min),
    .dz_max(dz_max),
    .issue(|issue),
    .fifo_valid(fifo_valid),
    .fifo_valid_next(fifo_valid_next),
    .head_tag(head_tag),
    .seed_tag(seed_tag),
    .seed_phi_a(seed_phi_a),
    .seed_phi_b(seed_phi_b),
    .entry_tag(entry_tag),
    .entry_curv_a(entry_curv_a),
    .entry_curv_b(entry_curv_b),
    .azimuth_tag(azimuth_tag),
    .azimuth_phi_a(azimuth_phi_a),
    .azimuth_phi_b(azimuth_phi_b),
    .exit_tag(exit_tag),
    .exit_curv_a(exit_curv_a),
    .exit_phi_a(exit_phi_a),
    .exit_tanl_a(exit_tanl_a),
    .exit_curv_b(exit_curv_b),
    .exit_phi_b(exit_phi_b),
    .exit_tanl_b(exit_tanl_b),
    .exit_pos_index(exit_pos_index),
    .active(pair_active)
  );

  // Keep the neg_index of each store entry's last write
  // The copies sit on the ungated clock, so that the check also covers the
  // reads that come while the pair former's gate is closed. Only the check
  // reads them, and synthesis drops them.
  localparam integer STORE_ADDRESS_BITS = (N_ENGINES == 1) ? 3 : ((N_ENGINES == 2) ? 4 : 5);

  reg [4:0] store_index [0:(1<<STORE_ADDRESS_BITS)-1];

  always @(posedge clk_trig) begin
    if (neg_load) begin
      store_index[dist_index_q[STORE_ADDRESS_BITS-1:0]] <= dist_index_q;
    end
  end

  // Refit engines
  genvar engine;
  generate
    for (engine = 0; engine < N_ENGINES; engine = engine + 1) begin : g_engine
      wire clk_engine;

      dtf_clock_gate u_gate (
        .clk(clk_root),
        .enable(engine_enable[engine]),
        .test_enable(scan_en),
        .gated_clk(clk_engine)
      );

      dtf_engine u_engine (
        .clk(clk_engine),
        .rst_n(rst_local_n),
        .pair_valid(issue[engine]),
        .pair_tag(head_tag),
        .r_ref(r_ref),
        .seed_tag(seed_tag[7 * engine +: 7]),
        .seed_phi_a(seed_phi_a[16 * engine +: 16]),
        .seed_phi_b(seed_phi_b[16 * engine +: 16]),
        .seed_read(seed_read[engine]),
        .entry_tag(entry_tag[7 * engine +: 7]),
        .entry_curv_a(entry_curv_a[16 * engine +: 16]),
        .entry_curv_b(entry_curv_b[16 * engine +: 16]),
        .entry_read(entry_read[engine]),
        .azimuth_tag(azimuth_tag[7 * engine +: 7]),
        .azimuth_phi_a(azimuth_phi_a[16 * engine +: 16]),
        .azimuth_phi_b(azimuth_phi_b[16 * engine +: 16]),
        .azimuth_read(azimuth_read[engine]),
        .exit_tag(exit_tag[7 * engine +: 7]),
        .exit_curv_a(exit_curv_a[16 * engine +: 16]),
        .exit_phi_a(exit_phi_a[16 * engine +: 16]),
        .exit_tanl_a(exit_tanl_a[16 * engine +: 16]),
        .exit_curv_b(exit_curv_b[16 * engine +: 16]),
        .exit_phi_b(exit_phi_b[16 * engine +: 16]),
        .exit_tanl_b(exit_tanl_b[16 * engine +: 16]),
        .exit_pos_index(exit_pos_index[5 * engine +: 5]),
        .exit_read(exit_read[engine]),
        .result_valid(result_valid[engine]),
        .result(result[64 * engine +: 64]),
        .busy(engine_busy[engine])
      );

      // Check that the engine clock runs whenever the engine has work
      engine_gate_open: assert property (@(posedge clk_trig) disable iff (!rst_local_n || !checks_armed)
                                         !((issue[engine] || engine_busy[engine] || result_valid[engine]) && !engine_enable[engine]))
        else $error("engine %0d has work behind a closed gate", engine);

      // Check that every read finds the negative track that its tag names
      wire seed_mismatch = seed_read[engine]
                        && (store_index[seed_tag[7 * engine +: STORE_ADDRESS_BITS]] != seed_tag[7 * engine +: 5]);
      wire entry_mismatch = entry_read[engine]
                         && (store_index[entry_tag[7 * engine +: STORE_ADDRESS_BITS]] != entry_tag[7 * engine +: 5]);
      wire azimuth_mismatch = azimuth_read[engine]
                           && (store_index[azimuth_tag[7 * engine +: STORE_ADDRESS_BITS]] != azimuth_tag[7 * engine +: 5]);
      wire exit_mismatch = exit_read[engine]
                        && (store_index[exit_tag[7 * engine +: STORE_ADDRESS_BITS]] != exit_tag[7 * engine +: 5]);

      store_entry_match: assert property (@(posedge clk_trig) disable iff (!rst_local_n || !checks_armed)
                                          !(seed_mismatch || entry_mismatch || azimuth_mismatch || exit_mismatch))
        else $error("engine %0d read a store entry that a later negative track had overwritten (seed %0d, entry %0d, azimuth %0d, exit %0d)",
                    engine, seed_mismatch, entry_mismatch, azimuth_mismatch, exit_mismatch);
    end
  endgenerate

  // Window and keeper
  dtf_clock_gate u_gate_keeper (
    .clk(clk_root),
    .enable(keeper_enable),
    .test_enable(scan_en),
    .gated_clk(clk_keeper)
  );

  dtf_window #(
    .N_ENGINES(N_ENGINES)
  ) u_window (
    .clk(clk_keeper),
    .rst_n(rst_local_n),
    .result_valid(result_valid),
    .result(result),
    .m_lo(m_lo),
    .m_hi(m_hi),
    .r_lo(r_lo),
    .r_hi(r_hi),
    .pass_valid(window_valid),
    .pass_data(window_data)
  );

  dtf_keeper u_keeper (
    .clk(clk_keeper),
    .rst_n(rst_local_n),
    .insert_valid(window_valid),
    .insert_data(window_data),
    .pop(pop_read_q),
    .head_valid(keeper_head_valid),
    .head_data(keeper_head_data),
    .count()
  );

  // Count the pops that the merge still owes for the last finished event
  always @(posedge clk_trig) begin
    if (!rst_local_n) begin
      coll_done_seen <= 1'b1;
      pops_owed <= 4'd0;
    end else begin
      coll_done_seen <= coll_done;
      if (coll_done && !coll_done_seen) begin
        pops_owed <= 4'd8;
      end else if (pop_read_q && (pops_owed != 4'd0)) begin
        pops_owed <= pops_owed - 4'd1;
      end
    end
  end

  // Check that the next event's first result comes after the last pop of
  // the previous one. Dispatch starts the negative broadcast while the merge
  // is still popping, and this holds only because the engine's latency is
  // longer than the rest of the pops.
  keeper_emptied_first: assert property (@(posedge clk_trig) disable iff (!rst_local_n || !checks_armed)
                                         !(window_valid && (pops_owed != 4'd0)))
    else $error("a result reached the keeper before the merge had emptied it");

  // Check that positive tracks load only while no pair is in flight
  positive_load_idle: assert property (@(posedge clk_trig) disable iff (!rst_local_n || !checks_armed)
                                       !(pos_load && (pair_active || (|issue) || (|engine_busy))))
    else $error("a positive track was loaded while a pair was in flight");

  // Check that gated units never hold work behind a closed gate
  pair_gate_open: assert property (@(posedge clk_trig) disable iff (!rst_local_n || !checks_armed)
                                   !((pos_load || neg_load || pair_active) && !pair_enable))
    else $error("pair former has work behind a closed gate");
  keeper_gate_open: assert property (@(posedge clk_trig) disable iff (!rst_local_n || !checks_armed)
                                     !(((|result_valid) || window_valid || answer_valid) && !keeper_enable))
    else $error("keeper has work behind a closed gate");
  root_gate_open: assert property (@(posedge clk_trig) disable iff (!rst_local_n || !checks_armed)
                                   !((pair_enable || keeper_enable || (|engine_enable)) && !root_enable))
    else $error("a level 2 gate is open under a closed root gate");

endmodule
