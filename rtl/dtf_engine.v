// Refit engine

module dtf_engine (
  input         clk,
  input         rst_n,
  input         pair_valid,
  input  [6:0]  pair_tag,
  input  [14:0] r_ref,
  // Seed read
  output [6:0]  seed_tag,
  input  [15:0] seed_phi_a,
  input  [15:0] seed_phi_b,
  output        seed_read,
  // Ring entry read
  output [6:0]  entry_tag,
  input  [15:0] entry_curv_a,
  input  [15:0] entry_curv_b,
  output        entry_read,
  // Ring azimuth read
  output [6:0]  azimuth_tag,
  input  [15:0] azimuth_phi_a,
  input  [15:0] azimuth_phi_b,
  output        azimuth_read,
  // Exit read
  output [6:0]  exit_tag,
  input  [15:0] exit_curv_a,
  input  [15:0] exit_phi_a,
  input  [15:0] exit_tanl_a,
  input  [15:0] exit_curv_b,
  input  [15:0] exit_phi_b,
  input  [15:0] exit_tanl_b,
  input  [4:0]  exit_pos_index,
  output        exit_read,
  // Result
  output        result_valid,
  output [63:0] result,
  output        busy
);

  // Cycles from pair_valid to result_valid: seed 5, ring 4 x 17, finish 15.
  localparam integer LATENCY = 88;

  wire        table_read;
  wire [9:0]  table_index;
  wire [15:0] table_cosine;
  wire        enter_valid;
  wire [15:0] enter_arc_length;
  wire        seed_busy;
  wire        exit_valid;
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
    .pair_tag         (pair_tag),
    .r_ref            (r_ref),
    .seed_tag         (seed_tag),
    .seed_phi_a       (seed_phi_a),
    .seed_phi_b       (seed_phi_b),
    .seed_read        (seed_read),
    .table_read       (table_read),
    .table_index      (table_index),
    .table_cosine     (table_cosine),
    .enter_valid      (enter_valid),
    .enter_arc_length (enter_arc_length),
    .busy             (seed_busy)
  );

  dtf_iter_ring u_ring (
    .clk               (clk),
    .rst_n             (rst_n),
    .enter_valid       (enter_valid),
    .enter_tag         (seed_tag),
    .enter_arc_length  (enter_arc_length),
    .entry_tag         (entry_tag),
    .entry_curv_a      (entry_curv_a),
    .entry_curv_b      (entry_curv_b),
    .entry_read        (entry_read),
    .azimuth_tag       (azimuth_tag),
    .azimuth_phi_a     (azimuth_phi_a),
    .azimuth_phi_b     (azimuth_phi_b),
    .azimuth_read      (azimuth_read),
    .exit_valid        (exit_valid),
    .exit_tag          (exit_tag),
    .exit_arc_length_a (exit_arc_length_a),
    .exit_arc_length_b (exit_arc_length_b),
    .exit_vertex_x     (exit_vertex_x),
    .exit_vertex_y     (exit_vertex_y),
    .busy              (ring_busy)
  );

  assign exit_read = exit_valid;

  dtf_finish u_finish (
    .clk                (clk),
    .rst_n              (rst_n),
    .start_valid        (exit_valid),
    .start_curv_a       (exit_curv_a),
    .start_phi_a        (exit_phi_a),
    .start_tanl_a       (exit_tanl_a),
    .start_curv_b       (exit_curv_b),
    .start_phi_b        (exit_phi_b),
    .start_tanl_b       (exit_tanl_b),
    .start_pos_index    (exit_pos_index),
    .start_neg_index    (exit_tag[4:0]),
    .start_arc_length_a (exit_arc_length_a),
    .start_arc_length_b (exit_arc_length_b),
    .start_vertex_x     (exit_vertex_x),
    .start_vertex_y     (exit_vertex_y),
    .seed_table_read    (table_read),
    .seed_table_index   (table_index),
    .seed_table_cosine  (table_cosine),
    .result_valid       (result_valid),
    .result             (result),
    .busy               (finish_busy)
  );

  assign busy = seed_busy | ring_busy | finish_busy;

endmodule
