// Scan shift test

`timescale 1ns / 1ps

module dtf_scan_tb;

  localparam CHAINS = 18;
  localparam MAX_CYCLES = 131072;
  localparam real PERIOD = 10.0;

  reg         clk;
  reg         rst_n;
  reg  [63:0] trk_data;
  wire        trk_ready;
  wire        res_valid;
  wire        res_last;
  wire [63:0] res_data;
  wire        cfg_ack;
  wire [31:0] cfg_rdata;
  reg         scan_en;
  reg         test_mode;
  reg  [17:0] scan_in;
  wire [17:0] scan_out;

  integer     source [0:CHAINS-1];
  integer     length [0:CHAINS-1];
  integer     invert [0:CHAINS-1];
  reg  [17:0] history [0:MAX_CYCLES-1];
  integer     cycles;
  integer     errors [0:CHAINS-1];
  integer     checked [0:CHAINS-1];
  integer     chain;
  integer     cycle;
  integer     file;
  integer     fields;
  integer     total_errors;
  string      chain_file;
  reg         expected;

  // Both clocks shift together, as in the shift mode
  dtf_top dut (
    .clk_trig   (clk),
    .clk_cfg    (clk),
    .rst_trig_n (rst_n),
    .rst_cfg_n  (rst_n),
    .trk_valid  (1'b0),
    .trk_last   (1'b0),
    .trk_data   (trk_data),
    .trk_ready  (trk_ready),
    .res_valid  (res_valid),
    .res_last   (res_last),
    .res_data   (res_data),
    .res_ready  (1'b1),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (6'd0),
    .cfg_wdata  (32'd0),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    // Read each chain's scan input, length and inversion, as traced in the netlist
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN FAIL: no +chains file");
      $finish;
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot read %0s", chain_file);
      $finish;
    end
    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      fields = $fscanf(file, "%d %d %d\n", source[chain], length[chain], invert[chain]);
      if (fields != 3) begin
        $display("SCAN FAIL: line %0d of %0s is not 'source length inversion'", chain + 1, chain_file);
        $finish;
      end
      if (length[chain] + 64 > cycles) begin
        cycles = length[chain] + 64;
      end
      errors[chain] = 0;
      checked[chain] = 0;
    end
    $fclose(file);
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: a chain is longer than %0d", MAX_CYCLES - 64);
      $finish;
    end

    // Enter shift mode with both resets released
    scan_en = 1'b1;
    test_mode = 1'b1;
    rst_n = 1'b1;
    trk_data = 64'd0;
    scan_in = 18'd0;
    $display("scan: shifting %0d cycles through %0d chains", cycles, CHAINS);

    // Check each output against the bit shifted in one chain length earlier, then shift the next bits
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          expected = history[cycle - length[chain]][source[chain]] ^ invert[chain][0];
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected) begin
            errors[chain] = errors[chain] + 1;
            if (errors[chain] <= 3) begin
              $display("scan: ERROR chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
      history[cycle] = $urandom;
      scan_in = history[cycle];
    end

    // Report each chain
    total_errors = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("scan: chain %0d from scan_in[%0d], %0d flip-flops, %0d bits checked, %0d wrong",
               chain, source[chain], length[chain], checked[chain], errors[chain]);
      total_errors = total_errors + errors[chain];
    end
    if (total_errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d bits wrong", total_errors);
    end
    $finish;
  end

endmodule
