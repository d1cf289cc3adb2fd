// Four-state reset test

`timescale 1ns/1ps

module dtf_fourstate_tb;

  localparam real TRIG_PERIOD = 1.0395;
  localparam real CFG_PERIOD = 20.0;
  localparam CHECK_TRIG_CYCLES = 2000;

  reg         clk_trig;
  reg         clk_cfg;
  reg         rst_trig_n;
  reg         rst_cfg_n;
  reg         trk_valid;
  reg         trk_last;
  reg  [63:0] trk_data;
  wire        trk_ready;
  wire        res_valid;
  wire        res_last;
  wire [63:0] res_data;
  reg         res_ready;
  reg         cfg_req;
  reg         cfg_we;
  reg  [5:0]  cfg_addr;
  reg  [31:0] cfg_wdata;
  wire        cfg_ack;
  wire [31:0] cfg_rdata;
  reg         scan_en;
  reg         test_mode;
  reg  [17:0] scan_in;
  wire [17:0] scan_out;

  integer trig_reset_cycles;
  integer cfg_reset_cycles;
  integer trig_cycle;
  integer cfg_cycle;
  integer errors;
  reg     trig_released;
  reg     cfg_released;

  dtf_top dut (
    .clk_trig   (clk_trig),
    .clk_cfg    (clk_cfg),
    .rst_trig_n (rst_trig_n),
    .rst_cfg_n  (rst_cfg_n),
    .trk_valid  (trk_valid),
    .trk_last   (trk_last),
    .trk_data   (trk_data),
    .trk_ready  (trk_ready),
    .res_valid  (res_valid),
    .res_last   (res_last),
    .res_data   (res_data),
    .res_ready  (res_ready),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Tile control pins, seen at the tile instances
  wire [7:0] tile_done = {dut.u_tile7.coll_done, dut.u_tile6.coll_done, dut.u_tile5.coll_done, dut.u_tile4.coll_done,
                          dut.u_tile3.coll_done, dut.u_tile2.coll_done, dut.u_tile1.coll_done, dut.u_tile0.coll_done};
  wire [7:0] tile_valid = {dut.u_tile7.coll_valid, dut.u_tile6.coll_valid, dut.u_tile5.coll_valid, dut.u_tile4.coll_valid,
                           dut.u_tile3.coll_valid, dut.u_tile2.coll_valid, dut.u_tile1.coll_valid, dut.u_tile0.coll_valid};

  // Clocks
  initial begin
    clk_trig = 1'b0;
    forever #(TRIG_PERIOD / 2.0) clk_trig = ~clk_trig;
  end

  initial begin
    clk_cfg = 1'b0;
    forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
  end

  // Hold the control inputs idle and leave the data unknown
  initial begin
    trk_valid = 1'b0;
    trk_last = 1'bx;
    trk_data = {64{1'bx}};
    res_ready = 1'b1;
    cfg_req = 1'b0;
    cfg_we = 1'bx;
    cfg_addr = {6{1'bx}};
    cfg_wdata = {32{1'bx}};
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = {18{1'bx}};
  end

  // Apply both resets at their minimum lengths from the first edge
  initial begin
    if (!$value$plusargs("trig_reset_cycles=%d", trig_reset_cycles)) begin
      trig_reset_cycles = 32;
    end
    if (!$value$plusargs("cfg_reset_cycles=%d", cfg_reset_cycles)) begin
      cfg_reset_cycles = 4;
    end
    $display("fourstate: rst_trig_n low for %0d clk_trig cycles, rst_cfg_n low for %0d clk_cfg cycles",
             trig_reset_cycles, cfg_reset_cycles);
    rst_trig_n = 1'b0;
    rst_cfg_n = 1'b0;
  end

  initial begin
    trig_cycle = 0;
    trig_released = 1'b0;
    errors = 0;
    forever begin
      @(posedge clk_trig);
      trig_cycle = trig_cycle + 1;
      if (trig_cycle == trig_reset_cycles) begin
        #(TRIG_PERIOD / 4.0) rst_trig_n = 1'b1;
        trig_released = 1'b1;
        $display("fourstate: rst_trig_n released at %0.3f ns", $realtime);
      end
    end
  end

  initial begin
    cfg_cycle = 0;
    cfg_released = 1'b0;
    forever begin
      @(posedge clk_cfg);
      cfg_cycle = cfg_cycle + 1;
      if (cfg_cycle == cfg_reset_cycles) begin
        #(CFG_PERIOD / 4.0) rst_cfg_n = 1'b1;
        cfg_released = 1'b1;
        $display("fourstate: rst_cfg_n released at %0.3f ns", $realtime);
      end
    end
  end

  // Check the trigger-domain control outputs at every edge after the reset
  always @(negedge clk_trig) begin
    if (trig_released) begin
      if ((^{trk_ready, res_valid, res_last}) === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("fourstate: ERROR at %0.3f ns: trk_ready %b res_valid %b res_last %b", $realtime, trk_ready, res_valid, res_last);
        end
      end
      if ((^{tile_done, tile_valid}) === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("fourstate: ERROR at %0.3f ns: tile coll_done %b coll_valid %b", $realtime, tile_done, tile_valid);
        end
      end
    end
  end

  // Check the register-port acknowledge likewise
  always @(negedge clk_cfg) begin
    if (cfg_released && (^cfg_ack) === 1'bx) begin
      errors = errors + 1;
      if (errors <= 10) begin
        $display("fourstate: ERROR at %0.3f ns: cfg_ack %b", $realtime, cfg_ack);
      end
    end
  end

  // Run on after both resets and report
  initial begin
    wait (trig_released && cfg_released);
    repeat (CHECK_TRIG_CYCLES) @(posedge clk_trig);
    $display("fourstate: checked %0d clk_trig cycles after the last reset ended", CHECK_TRIG_CYCLES);
    $display("fourstate: trk_ready %b res_valid %b res_last %b cfg_ack %b coll_done %b coll_valid %b",
             trk_ready, res_valid, res_last, cfg_ack, tile_done, tile_valid);
    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d checks found an unknown control output", errors);
    end
    $finish;
  end

endmodule
