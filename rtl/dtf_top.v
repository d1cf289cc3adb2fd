// STRUMA-DTF top level

module dtf_top (
  input  wire        clk_trig,
  input  wire        clk_cfg,
  input  wire        rst_trig_n,
  input  wire        rst_cfg_n,
  input  wire        trk_valid,
  input  wire        trk_last,
  input  wire [63:0] trk_data,
  output wire        trk_ready,
  output wire        res_valid,
  output wire        res_last,
  output wire [63:0] res_data,
  input  wire        res_ready,
  input  wire        cfg_req,
  input  wire        cfg_we,
  input  wire [5:0]  cfg_addr,
  input  wire [31:0] cfg_wdata,
  output wire        cfg_ack,
  output wire [31:0] cfg_rdata,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [17:0] scan_in,
  output wire [17:0] scan_out
);

  localparam N_ENGINES = dtf_config::N_ENGINES;

  // Resets
  wire        trig_rst_n;
  wire        cfg_rst_n;

  // Configuration
  wire [63:0] config_word0;
  wire [63:0] config_word1;
  wire        config_written;
  wire [63:0] shadow_word0;
  wire [63:0] shadow_word1;
  wire        shadow_valid;

  // Event counters
  wire [3:0]  closed_count;
  wire [3:0]  started_count;
  wire [3:0]  done_count;
  wire        done_next;
  wire [3:0]  popped_count;
  wire [3:0]  merged_count;
  wire [3:0]  sent_count;

  // Slot table
  wire [2:0]  dispatch_slot;
  wire [4:0]  dispatch_pos_count;
  wire [4:0]  dispatch_neg_count;
  wire [2:0]  merge_slot;
  wire [4:0]  merge_pos_count;
  wire [4:0]  merge_neg_count;
  wire        merge_pos_overflow;
  wire        merge_neg_overflow;
  wire [2:0]  result_slot;
  wire [3:0]  result_pairs;

  // Track SRAMs
  wire        pos_write_request;
  wire        neg_write_request;
  wire [7:0]  track_write_address;
  wire [63:0] track_write_data;
  wire        pos_write_grant;
  wire        neg_write_grant;
  wire        pos_read_request;
  wire [7:0]  pos_read_address;
  wire        pos_read_valid;
  wire [63:0] pos_read_data;
  wire        neg_read_request;
  wire [7:0]  neg_read_address;
  wire        neg_read_valid;
  wire [63:0] neg_read_data;

  // Result SRAM
  wire        result_write_request;
  wire [6:0]  result_write_address;
  wire [63:0] result_write_data;
  wire        result_read_request;
  wire [6:0]  result_read_address;
  wire        result_read_grant;
  wire        result_read_valid;
  wire [63:0] result_read_data;

  // Spine, index by stage (stage 4 is the open east end)
  wire        dispatch_gate_enable;
  wire        merge_gate_enable;
  wire        spine_rst_n      [0:4];
  wire        spine_enable     [0:4];
  wire        spine_dist_valid [0:4];
  wire [1:0]  spine_dist_kind  [0:4];
  wire [7:0]  spine_dist_sel   [0:4];
  wire [4:0]  spine_dist_index [0:4];
  wire [63:0] spine_dist_data  [0:4];
  wire [7:0]  spine_coll_pop   [0:4];
  wire [7:0]  spine_coll_done  [0:4];
  wire        spine_coll_valid [0:4];
  wire [63:0] spine_coll_data  [0:4];

  // Tile answers
  wire [7:0]  tile_coll_done;
  wire [7:0]  tile_coll_valid;
  wire [63:0] tile_coll_data   [0:7];
  wire [1:0]  tile_scan_out    [0:7];

  dtf_reset_sync u_reset_trig (
    .clk       (clk_trig),
    .rst_in_n  (rst_trig_n),
    .test_mode (test_mode),
    .rst_n     (trig_rst_n)
  );

  dtf_reset_sync u_reset_cfg (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_n     (cfg_rst_n)
  );

  dtf_cfg_port #(
    .N_ENGINES (N_ENGINES)
  ) u_cfg_port (
    .clk            (clk_cfg),
    .rst_n          (cfg_rst_n),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .config_word0   (config_word0),
    .config_word1   (config_word1),
    .config_written (config_written)
  );

  dtf_cfg_sync u_cfg_sync (
    .clk_cfg        (clk_cfg),
    .rst_cfg_n      (cfg_rst_n),
    .rst_cfg_pin_n  (rst_cfg_n),
    .clk_trig       (clk_trig),
    .rst_trig_n     (trig_rst_n),
    .scan_en        (scan_en),
    .config_word0   (config_word0),
    .config_word1   (config_word1),
    .config_written (config_written),
    .shadow_word0   (shadow_word0),
    .shadow_word1   (shadow_word1),
    .shadow_valid   (shadow_valid)
  );

  dtf_track_in u_track_in (
    .clk                (clk_trig),
    .rst_n              (trig_rst_n),
    .scan_en            (scan_en),
    .trk_valid          (trk_valid),
    .trk_last           (trk_last),
    .trk_data           (trk_data),
    .trk_ready          (trk_ready),
    .shadow_valid       (shadow_valid),
    .sent_count         (sent_count),
    .pos_write_request  (pos_write_request),
    .neg_write_request  (neg_write_request),
    .write_address      (track_write_address),
    .write_data         (track_write_data),
    .pos_write_grant    (pos_write_grant),
    .neg_write_grant    (neg_write_grant),
    .closed_count       (closed_count),
    .dispatch_slot      (dispatch_slot),
    .dispatch_pos_count (dispatch_pos_count),
    .dispatch_neg_count (dispatch_neg_count),
    .merge_slot         (merge_slot),
    .merge_pos_count    (merge_pos_count),
    .merge_neg_count    (merge_neg_count),
    .merge_pos_overflow (merge_pos_overflow),
    .merge_neg_overflow (merge_neg_overflow)
  );

  dtf_sram_256x64 u_sram_pos (
    .clk           (clk_trig),
    .rst_n         (trig_rst_n),
    .scan_en       (scan_en),
    .read_request  (pos_read_request),
    .read_address  (pos_read_address),
    .write_request (pos_write_request),
    .write_address (track_write_address),
    .write_data    (track_write_data),
    .write_grant   (pos_write_grant),
    .read_valid    (pos_read_valid),
    .read_data     (pos_read_data)
  );

  dtf_sram_256x64 u_sram_neg (
    .clk           (clk_trig),
    .rst_n         (trig_rst_n),
    .scan_en       (scan_en),
    .read_request  (neg_read_request),
    .read_address  (neg_read_address),
    .write_request (neg_write_request),
    .write_address (track_write_address),
    .write_data    (track_write_data),
    .write_grant   (neg_write_grant),
    .read_valid    (neg_read_valid),
    .read_data     (neg_read_data)
  );

  dtf_dispatch #(
    .N_ENGINES (N_ENGINES)
  ) u_dispatch (
    .clk              (clk_trig),
    .rst_n            (trig_rst_n),
    .scan_en          (scan_en),
    .closed_count     (closed_count),
    .done_count       (done_count),
    .done_next        (done_next),
    .popped_count     (popped_count),
    .started_count    (started_count),
    .shadow_valid     (shadow_valid),
    .shadow_word0     (shadow_word0),
    .shadow_word1     (shadow_word1),
    .slot             (dispatch_slot),
    .slot_pos_count   (dispatch_pos_count),
    .slot_neg_count   (dispatch_neg_count),
    .pos_read_request (pos_read_request),
    .pos_read_address (pos_read_address),
    .pos_read_valid   (pos_read_valid),
    .pos_read_data    (pos_read_data),
    .neg_read_request (neg_read_request),
    .neg_read_address (neg_read_address),
    .neg_read_valid   (neg_read_valid),
    .neg_read_data    (neg_read_data),
    .gate_enable      (dispatch_gate_enable),
    .dist_valid       (spine_dist_valid[0]),
    .dist_kind        (spine_dist_kind[0]),
    .dist_sel         (spine_dist_sel[0]),
    .dist_index       (spine_dist_index[0]),
    .dist_data        (spine_dist_data[0])
  );

  // West end of the spine
  assign spine_rst_n[0] = trig_rst_n;
  assign spine_enable[0] = dispatch_gate_enable | merge_gate_enable;

  // East end of the spine
  assign spine_coll_done[4] = 8'hff;
  assign spine_coll_valid[4] = 1'b0;
  assign spine_coll_data[4] = 64'd0;

  genvar column;
  generate
    for (column = 0; column < 4; column = column + 1) begin : spine
      dtf_spine_stage #(
        .COLUMN (column)
      ) u_stage (
        .clk              (clk_trig),
        .scan_en          (scan_en),
        .rst_n_in         (spine_rst_n[column]),
        .enable_in        (spine_enable[column]),
        .dist_valid_in    (spine_dist_valid[column]),
        .dist_kind_in     (spine_dist_kind[column]),
        .dist_sel_in      (spine_dist_sel[column]),
        .dist_index_in    (spine_dist_index[column]),
        .dist_data_in     (spine_dist_data[column]),
        .coll_pop_in      (spine_coll_pop[column]),
        .rst_n_out        (spine_rst_n[column + 1]),
        .enable_out       (spine_enable[column + 1]),
        .dist_valid_out   (spine_dist_valid[column + 1]),
        .dist_kind_out    (spine_dist_kind[column + 1]),
        .dist_sel_out     (spine_dist_sel[column + 1]),
        .dist_index_out   (spine_dist_index[column + 1]),
        .dist_data_out    (spine_dist_data[column + 1]),
        .coll_pop_out     (spine_coll_pop[column + 1]),
        .north_coll_done  (tile_coll_done[column]),
        .north_coll_valid (tile_coll_valid[column]),
        .north_coll_data  (tile_coll_data[column]),
        .south_coll_done  (tile_coll_done[column + 4]),
        .south_coll_valid (tile_coll_valid[column + 4]),
        .south_coll_data  (tile_coll_data[column + 4]),
        .coll_done_in     (spine_coll_done[column + 1]),
        .coll_valid_in    (spine_coll_valid[column + 1]),
        .coll_data_in     (spine_coll_data[column + 1]),
        .coll_done_out    (spine_coll_done[column]),
        .coll_valid_out   (spine_coll_valid[column]),
        .coll_data_out    (spine_coll_data[column])
      );
    end
  endgenerate

  dtf_tile u_tile0 (
    .clk_trig   (clk_trig),
    .rst_n      (spine_rst_n[1]),
    .dist_valid (spine_dist_valid[1]),
    .dist_kind  (spine_dist_kind[1]),
    .dist_sel   (spine_dist_sel[1][0]),
    .dist_index (spine_dist_index[1]),
    .dist_data  (spine_dist_data[1]),
    .coll_pop   (spine_coll_pop[1][0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .coll_done  (tile_coll_done[0]),
    .coll_valid (tile_coll_valid[0]),
    .coll_data  (tile_coll_data[0]),
    .scan_out   (tile_scan_out[0])
  );

  dtf_tile u_tile1 (
    .clk_trig   (clk_trig),
    .rst_n      (spine_rst_n[2]),
    .dist_valid (spine_dist_valid[2]),
    .dist_kind  (spine_dist_kind[2]),
    .dist_sel   (spine_dist_sel[2][1]),
    .dist_index (spine_dist_index[2]),
    .dist_data  (spine_dist_data[2]),
    .coll_pop   (spine_coll_pop[2][1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .coll_done  (tile_coll_done[1]),
    .coll_valid (tile_coll_valid[1]),
    .coll_data  (tile_coll_data[1]),
    .scan_out   (tile_scan_out[1])
  );

  dtf_tile u_tile2 (
    .clk_trig   (clk_trig),
    .rst_n      (spine_rst_n[3]),
    .dist_valid (spine_dist_valid[3]),
    .dist_kind  (spine_dist_kind[3]),
    .dist_sel   (spine_dist_sel[3][2]),
    .dist_index (spine_dist_index[3]),
    .dist_data  (spine_dist_data[3]),
    .coll_pop   (spine_coll_pop[3][2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .coll_done  (tile_coll_done[2]),
    .coll_valid (tile_coll_valid[2]),
    .coll_data  (tile_coll_data[2]),
    .scan_out   (tile_scan_out[2])
  );

  dtf_tile u_tile3 (
    .clk_trig   (clk_trig),
    .rst_n      (spine_rst_n[4]),
    .dist_valid (spine_dist_valid[4]),
    .dist_kind  (spine_dist_kind[4]),
    .dist_sel   (spine_dist_sel[4][3]),
    .dist_index (spine_dist_index[4]),
    .dist_data  (spine_dist_data[4]),
    .coll_pop   (spine_coll_pop[4][3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .coll_done  (tile_coll_done[3]),
    .coll_valid (tile_coll_valid[3]),
    .coll_data  (tile_coll_data[3]),
    .scan_out   (tile_scan_out[3])
  );

  dtf_tile u_tile4 (
    .clk_trig   (clk_trig),
    .rst_n      (spine_rst_n[1]),
    .dist_valid (spine_dist_valid[1]),
    .dist_kind  (spine_dist_kind[1]),
    .dist_sel   (spine_dist_sel[1][4]),
    .dist_index (spine_dist_index[1]),
    .dist_data  (spine_dist_data[1]),
    .coll_pop   (spine_coll_pop[1][4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .coll_done  (tile_coll_done[4]),
    .coll_valid (tile_coll_valid[4]),
    .coll_data  (tile_coll_data[4]),
    .scan_out   (tile_scan_out[4])
  );

  dtf_tile u_tile5 (
    .clk_trig   (clk_trig),
    .rst_n      (spine_rst_n[2]),
    .dist_valid (spine_dist_valid[2]),
    .dist_kind  (spine_dist_kind[2]),
    .dist_sel   (spine_dist_sel[2][5]),
    .dist_index (spine_dist_index[2]),
    .dist_data  (spine_dist_data[2]),
    .coll_pop   (spine_coll_pop[2][5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:10]),
    .coll_done  (tile_coll_done[5]),
    .coll_valid (tile_coll_valid[5]),
    .coll_data  (tile_coll_data[5]),
    .scan_out   (tile_scan_out[5])
  );

  dtf_tile u_tile6 (
    .clk_trig   (clk_trig),
    .rst_n      (spine_rst_n[3]),
    .dist_valid (spine_dist_valid[3]),
    .dist_kind  (spine_dist_kind[3]),
    .dist_sel   (spine_dist_sel[3][6]),
    .dist_index (spine_dist_index[3]),
    .dist_data  (spine_dist_data[3]),
    .coll_pop   (spine_coll_pop[3][6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[13:12]),
    .coll_done  (tile_coll_done[6]),
    .coll_valid (tile_coll_valid[6]),
    .coll_data  (tile_coll_data[6]),
    .scan_out   (tile_scan_out[6])
  );

  dtf_tile u_tile7 (
    .clk_trig   (clk_trig),
    .rst_n      (spine_rst_n[4]),
    .dist_valid (spine_dist_valid[4]),
    .dist_kind  (spine_dist_kind[4]),
    .dist_sel   (spine_dist_sel[4][7]),
    .dist_index (spine_dist_index[4]),
    .dist_data  (spine_dist_data[4]),
    .coll_pop   (spine_coll_pop[4][7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:14]),
    .coll_done  (tile_coll_done[7]),
    .coll_valid (tile_coll_valid[7]),
    .coll_data  (tile_coll_data[7]),
    .scan_out   (tile_scan_out[7])
  );

  dtf_merge u_merge (
    .clk               (clk_trig),
    .rst_n             (trig_rst_n),
    .scan_en           (scan_en),
    .coll_done         (spine_coll_done[0]),
    .coll_valid        (spine_coll_valid[0]),
    .coll_data         (spine_coll_data[0]),
    .coll_pop          (spine_coll_pop[0]),
    .started_count     (started_count),
    .done_count        (done_count),
    .done_next         (done_next),
    .popped_count      (popped_count),
    .merged_count      (merged_count),
    .slot              (merge_slot),
    .slot_pos_count    (merge_pos_count),
    .slot_neg_count    (merge_neg_count),
    .slot_pos_overflow (merge_pos_overflow),
    .slot_neg_overflow (merge_neg_overflow),
    .write_request     (result_write_request),
    .write_address     (result_write_address),
    .write_data        (result_write_data),
    .result_slot       (result_slot),
    .result_pairs      (result_pairs),
    .gate_enable       (merge_gate_enable)
  );

  dtf_sram_128x64 u_sram_res (
    .clk           (clk_trig),
    .rst_n         (trig_rst_n),
    .scan_en       (scan_en),
    .write_request (result_write_request),
    .write_address (result_write_address),
    .write_data    (result_write_data),
    .read_request  (result_read_request),
    .read_address  (result_read_address),
    .read_grant    (result_read_grant),
    .read_valid    (result_read_valid),
    .read_data     (result_read_data)
  );

  dtf_result_out u_result_out (
    .clk          (clk_trig),
    .rst_n        (trig_rst_n),
    .scan_en      (scan_en),
    .merged_count (merged_count),
    .sent_count   (sent_count),
    .slot         (result_slot),
    .slot_pairs   (result_pairs),
    .read_request (result_read_request),
    .read_address (result_read_address),
    .read_grant   (result_read_grant),
    .read_valid   (result_read_valid),
    .read_data    (result_read_data),
    .res_ready    (res_ready),
    .res_valid    (res_valid),
    .res_last     (res_last),
    .res_data     (res_data)
  );

  // Scan chains: 0 to 15 through the tiles; the top's own chains are stitched after synthesis

  assign scan_out[1:0] = tile_scan_out[0];
  assign scan_out[3:2] = tile_scan_out[1];
  assign scan_out[5:4] = tile_scan_out[2];
  assign scan_out[7:6] = tile_scan_out[3];
  assign scan_out[9:8] = tile_scan_out[4];
  assign scan_out[11:10] = tile_scan_out[5];
  assign scan_out[13:12] = tile_scan_out[6];
  assign scan_out[15:14] = tile_scan_out[7];
  assign scan_out[17:16] = 2'b00;

endmodule
