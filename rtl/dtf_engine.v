// Refit engine

module dtf_engine (
  input         clk,
  input         rst_n,
  input         pair_valid,
  input  [63:0] track_pos,
  input  [63:0] track_neg,
  input  [4:0]  pos_index,
  input  [4:0]  neg_index,
  input  [14:0] r_ref,
  output        result_valid,
  output [63:0] result,
  output        busy
);

  // Cycles from pair_valid to result_valid: seed 5, ring 4 x 17, finish 15.
  localparam integer LATENCY = 88;

  wire        enter_valid;
  wire [47:0] enter_pos_track;
  wire [47:0] enter_neg_track;
  wire [9:0]  enter_pair_index;
  wire [15:0] enter_arc_length;
  wire        seed_busy;
  wire        exit_valid;
  wire [47:0] exit_pos_track;
  wire [47:0] exit_neg_track;
  wire [9:0]  exit_pair_index;
  wire [15:0] exit_arc_length_a;
  wire [15:0] exit_arc_length_b;
  wire [15:0] exit_vertex_x;
  wire [15:0] exit_vertex_y;
  wire        ring_busy;
  wire        finish_busy;

  dtf_seed u_seed (
    .clk              (clk),
    .rst_n            (rst_n),
    .pair_valid       (pair_valid),
    .track_pos        (track_pos),
    .track_neg        (track_neg),
    .pos_index        (pos_index),
    .neg_index        (neg_index),
    .r_ref            (r_ref),
    .enter_valid      (enter_valid),
    .enter_pos_track  (enter_pos_track),
    .enter_neg_track  (enter_neg_track),
    .enter_pair_index (enter_pair_index),
    .enter_arc_length (enter_arc_length),
    .busy             (seed_busy)
  );

  dtf_iter_ring u_ring (
    .clk               (clk),
    .rst_n             (rst_n),
    .enter_valid       (enter_valid),
    .enter_pos_track   (enter_pos_track),
    .enter_neg_track   (enter_neg_track),
    .enter_pair_index  (enter_pair_index),
    .enter_arc_length  (enter_arc_length),
    .exit_valid        (exit_valid),
    .exit_pos_track    (exit_pos_track),
    .exit_neg_track    (exit_neg_track),
    .exit_pair_index   (exit_pair_index),
    .exit_arc_length_a (exit_arc_length_a),
    .exit_arc_length_b (exit_arc_length_b),
    .exit_vertex_x     (exit_vertex_x),
    .exit_vertex_y     (exit_vertex_y),
    .busy              (ring_busy)
  );

  dtf_finish u_finish (
    .clk                (clk),
    .rst_n              (rst_n),
    .start_valid        (exit_valid),
    .start_pos_track    (exit_pos_track),
    .start_neg_track    (exit_neg_track),
    .start_pair_index   (exit_pair_index),
    .start_arc_length_a (exit_arc_length_a),
    .start_arc_length_b (exit_arc_length_b),
    .start_vertex_x     (exit_vertex_x),
    .start_vertex_y     (exit_vertex_y),
    .result_valid       (result_valid),
    .result             (result),
    .busy               (finish_busy)
  );

  assign busy = seed_busy | ring_busy | finish_busy;

endmodule
