// STRUMA-DTF top-level testbench

`timescale 1ns / 1ps

module dtf_tb;

  // Command codes of the case files, shared with model/gen_cases.py
  localparam logic [7:0] OP_TRACK = 8'h01;
  localparam logic [7:0] OP_TRACK_LAST = 8'h02;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h10;
  localparam logic [7:0] OP_WAIT_INPUT = 8'h11;
  localparam logic [7:0] OP_WAIT_OUTPUT = 8'h12;
  localparam logic [7:0] OP_MARK = 8'h13;
  localparam logic [7:0] OP_WAIT_MARK = 8'h14;
  localparam logic [7:0] OP_SETTLE = 8'h15;
  localparam logic [7:0] OP_CHECK_PENDING = 8'h16;
  localparam logic [7:0] OP_CHECK_LATENCY = 8'h17;
  localparam logic [7:0] OP_CFG_WRITE = 8'h20;
  localparam logic [7:0] OP_CFG_READ = 8'h21;
  localparam logic [7:0] OP_CFG_READ_ID = 8'h22;
  localparam logic [7:0] OP_FLUSH_TO = 8'h30;
  localparam logic [7:0] OP_RESET_TRIG = 8'h31;
  localparam logic [7:0] OP_RESET_CFG = 8'h32;
  localparam logic [7:0] OP_RESET_BOTH = 8'h33;
  localparam logic [7:0] OP_RELOAD_RACE = 8'h34;
  localparam logic [7:0] OP_READY = 8'h40;
  localparam logic [7:0] OP_GAPS = 8'h41;
  localparam logic [7:0] OP_STALL_CLEAR = 8'h42;
  localparam logic [7:0] OP_STALL_CHECK = 8'h43;
  localparam logic [7:0] OP_HOLD_INPUT = 8'h44;
  localparam logic [7:0] OP_PHASE = 8'h50;
  localparam logic [7:0] OP_FIGURE_TIME = 8'h51;
  localparam logic [7:0] OP_FIGURE_RATE = 8'h52;
  localparam logic [7:0] OP_HEADER = 8'hFE;
  localparam logic [7:0] OP_END = 8'hFF;
  localparam logic [15:0] MAGIC = 16'hD7F0;

  // Reset triggers
  localparam int AT_ONCE = 0;
  localparam int AT_INPUT_WORD = 1;
  localparam int AT_OUTPUT_WORD = 2;
  localparam int DURING_WRITE = 3;
  localparam int REQUEST_HELD = 4;
  localparam int REQUEST_AFTER = 5;

  // Clock edges from a reset pin falling to the gated ready and valid outputs
  localparam int TRIG_RESET_DELAY = 3;
  localparam int CFG_RESET_DELAY = 3;

  // Interface rules for a register write to reach the events behind it, and for trk_ready after a clk_trig reset
  localparam real SETTLE_NS = 400.0;
  localparam real RELOAD_NS = 300.0;

  // Minimum length of a clk_trig reset
  localparam int TRIG_RESET_CYCLES = 16;

  localparam real CFG_PERIOD_NS = 20.0;
  localparam int STIM_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 4096;
  localparam int QUEUE_DEPTH = 4096;
  localparam int MAX_PACKETS = 1024;
  localparam int MAX_ERRORS = 10;
  localparam int SLOT_MARGIN = 12;

  // Ports
  logic        clk_trig = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_trig_n = 1'b1;
  logic        rst_cfg_n = 1'b1;
  logic        trk_valid = 1'b0;
  logic        trk_last = 1'b0;
  logic [63:0] trk_data = 64'd0;
  wire         trk_ready;
  wire         res_valid;
  wire         res_last;
  wire  [63:0] res_data;
  logic        res_ready = 1'b1;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [5:0]  cfg_addr = 6'd0;
  logic [31:0] cfg_wdata = 32'd0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [17:0] scan_in = 18'd0;
  wire  [17:0] scan_out;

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

  // Run state
  string       test_name = "";
  int          seed = 1;
  real         period_ns = 1.0395;
  int          engines = 0;
  logic [71:0] stim [STIM_DEPTH];
  logic [67:0] expect_words [EXPECT_DEPTH];
  int          stim_count = 0;
  int          expect_count = 0;
  longint      watchdog_cycles = 0;
  int          errors = 0;
  int          error_limit = MAX_ERRORS;
  bit          trace = 1'b0;
  bit          finished = 1'b0;
  longint      cycle = 0;
  longint      mark_cycle = 0;
  longint      release_cycle = -1;
  longint      last_track_cycle = -1;
  longint      last_header_cycle = -1;

  // Reset state
  int          trig_age = 0;
  int          cfg_age = 0;
  bit          trig_armed = 1'b0;
  bit          cfg_armed = 1'b0;
  int          trig_flush_to = 0;
  int          trig_flush_tail = 0;
  real         trig_assert_offset = 0.0;
  real         cfg_assert_offset = 0.0;
  int          reload_races = 0;
  int          reload_wrong = 0;
  int          reload_errors = 0;
  string       reload_text = "";

  // Input stream state
  logic [64:0] in_queue [QUEUE_DEPTH];
  int          in_head = 0;
  int          in_tail = 0;
  int          in_gap_chance = 0;
  int          in_barrier = -1;
  int          in_accepted = 0;
  bit          in_event_open = 1'b0;
  int          events_started = 0;
  longint      stall_cycles = 0;

  // Output checker state
  int          expect_index = 0;
  int          consumed = 0;
  int          packets = 0;
  int          packets_done = 0;
  int          packet_word = 0;
  int          packet_length = 0;
  logic [63:0] packet_header = 64'd0;
  logic [63:0] expect_header = 64'd0;
  bit          expect_at_header = 1'b1;
  longint      header_cycle [MAX_PACKETS];
  int          ready_mode = 0;
  int          ready_low_chance = 0;
  logic        previous_valid = 1'b0;
  logic        previous_ready = 1'b0;
  logic        previous_last = 1'b0;
  logic [63:0] previous_data = 64'd0;

  // Register port state
  real         cfg_settle_from = 0.0;
  bit          cfg_abort = 1'b0;
  int          index_at_change = 0;
  logic        previous_req = 1'b0;
  logic        previous_ack = 1'b0;
  logic        previous_we = 1'b0;
  logic [31:0] previous_rdata = 32'd0;
  int          cfg_ack_rises = 0;

  // Report and stop

  function automatic string now_text();
    return $sformatf("%0.3f ns (cycle %0d)", $realtime, cycle);
  endfunction

  // Give the verdict of the last reload placement once its words have been checked
  task automatic reload_report();
    if (reload_text == "") begin
      return;
    end
    if (errors > reload_errors) begin
      reload_wrong++;
      $display("reload %0d: %s, %0d failed %s", reload_races, reload_text, errors - reload_errors,
               errors - reload_errors == 1 ? "check" : "checks");
    end else begin
      $display("reload %0d: %s, result words right", reload_races, reload_text);
    end
    reload_text = "";
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (reload_races > 0) begin
      reload_report();
      $display("%0d reload placements checked, %0d failed", reload_races, reload_wrong);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    if (finished) begin
      return;
    end
    errors++;
    $display("BENCH FAIL at %s: %s", now_text(), message);
    if (errors >= error_limit) begin
      finish_run();
    end
  endtask

  // Clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0395;
    end
    forever begin
      #(period_ns / 2.0);
      clk_trig = ~clk_trig;
    end
  end

  // Start clk_cfg off the clk_trig grid, since the two are asynchronous
  initial begin
    #(3.7);
    forever begin
      #(CFG_PERIOD_NS / 2.0);
      clk_cfg = ~clk_cfg;
    end
  end

  always @(posedge clk_trig) begin
    cycle <= cycle + 1;
  end

  // Reset ages, counted in edges with the pin low

  always @(posedge clk_trig) begin
    trig_age <= rst_trig_n ? 0 : trig_age + 1;
    if (rst_trig_n && trig_age > 0) begin
      release_cycle = cycle;
    end
  end

  always @(posedge clk_cfg) begin
    cfg_age <= rst_cfg_n ? 0 : cfg_age + 1;
  end

  function automatic int trig_age_now();
    return rst_trig_n ? 0 : trig_age + 1;
  endfunction

  function automatic int cfg_age_now();
    return rst_cfg_n ? 0 : cfg_age + 1;
  endfunction

  // Track source

  always @(posedge clk_trig) begin
    int  age;
    bit  holding;
    age = trig_age_now();

    // count the word taken at this edge
    if (trk_valid && trk_ready) begin
      if (trig_armed && age > TRIG_RESET_DELAY) begin
        fail("a track word was taken while rst_trig_n was asserted");
      end
      in_accepted++;
      if (trace) begin
        $display("track word %016h last %0d taken at %s", trk_data, trk_last, now_text());
      end
      if (!in_event_open) begin
        events_started++;
        in_event_open = 1'b1;
      end
      if (trk_last) begin
        in_event_open = 1'b0;
        last_track_cycle = cycle;
      end
      in_head++;
    end
    if (trig_armed && age == 0 && trk_valid && !trk_ready) begin
      stall_cycles++;
    end
    holding = trk_valid && !trk_ready;

    // drop the words that the reset lost
    if (age == TRIG_RESET_DELAY) begin
      if (in_head < trig_flush_tail) begin
        in_head = trig_flush_tail;
      end
      in_event_open = 1'b0;
      events_started = 0;
      holding = 1'b0;
      in_barrier = -1;
    end

    // Words pushed after the reset pin fell or after a hold wait behind in_barrier until the reset
    // holds the port, because a word taken in the first edges of a reset is legally lost.
    if (!holding) begin
      if (in_head < in_tail && (in_barrier < 0 || in_head < in_barrier) && $urandom_range(255) >= in_gap_chance) begin
        trk_valid <= 1'b1;
        trk_last <= in_queue[in_head % QUEUE_DEPTH][64];
        trk_data <= in_queue[in_head % QUEUE_DEPTH][63:0];
      end else begin
        trk_valid <= 1'b0;
        trk_last <= 1'b0;
        trk_data <= 64'd0;
      end
    end
  end

  // Result checker

  task automatic check_word();
    logic [67:0] entry;
    logic [3:0]  pairs;
    string       flags;

    // compare with the model, word by word
    if (expect_index >= expect_count) begin
      fail($sformatf("unexpected result word %016h last %0d", res_data, res_last));
    end else begin
      entry = expect_words[expect_index];
      if (expect_at_header) begin
        expect_header = entry[63:0];
      end
      if (res_data !== entry[63:0] || res_last !== entry[64]) begin
        fail($sformatf("event %0d packet word %0d: expected %016h last %0d, seen %016h last %0d",
                       expect_header[63:56], packet_word, entry[63:0], entry[64], res_data, res_last));
      end
      expect_at_header = entry[64];
      expect_index++;
    end
    consumed++;

    // check the packet structure on its own
    if (packet_word == 0) begin
      packet_header = res_data;
      pairs = res_data[40:37];
      packet_length = int'(pairs) + 1;
      if (pairs > 8) begin
        fail($sformatf("header %016h counts %0d pairs", res_data, pairs));
      end
      if (packets < MAX_PACKETS) begin
        header_cycle[packets] = cycle;
      end
      last_header_cycle = cycle;
      packets++;
    end
    if (res_last !== (packet_word == packet_length - 1)) begin
      fail($sformatf("res_last is %0d at word %0d of a packet of %0d words", res_last, packet_word, packet_length));
    end
    if (res_last) begin
      packets_done++;
      packet_word = 0;
      flags = "";
      if (packet_header[42]) begin
        flags = {flags, ", positive overflow"};
      end
      if (packet_header[41]) begin
        flags = {flags, ", negative overflow"};
      end
      $display("packet %0d: event %0d slot %0d, %0d + %0d tracks%s, %0d pairs at %s", packets - 1,
               packet_header[63:56], packet_header[55:53], packet_header[52:48], packet_header[47:43],
               flags, packet_header[40:37], now_text());
    end else begin
      packet_word++;
    end
  endtask

  always @(posedge clk_trig) begin
    int age;
    age = trig_age_now();

    if (trig_armed) begin
      // hold the ports' rules
      if ($isunknown({trk_ready, res_valid})) begin
        fail($sformatf("trk_ready %b res_valid %b unknown after reset", trk_ready, res_valid));
      end
      if (res_valid && $isunknown({res_last, res_data})) begin
        fail("res_data or res_last unknown while res_valid is high");
      end
      if (age > TRIG_RESET_DELAY && (res_valid || trk_ready)) begin
        fail($sformatf("res_valid %0d trk_ready %0d while rst_trig_n is asserted", res_valid, trk_ready));
      end
      if (age == 0 && trig_age == 0 && previous_valid && !previous_ready) begin
        if (!res_valid || res_data !== previous_data || res_last !== previous_last) begin
          fail($sformatf("result word %016h changed to %016h (valid %0d) before it was taken",
                         previous_data, res_data, res_valid));
        end
      end
      if (events_started - packets_done > SLOT_MARGIN) begin
        fail($sformatf("%0d events taken but only %0d packets sent", events_started, packets_done));
      end

      // take a word
      if (res_valid && res_ready) begin
        check_word();
      end
    end

    // forget the stream that the reset cut
    if (age == TRIG_RESET_DELAY) begin
      trig_armed = 1'b1;
      expect_index = trig_flush_to;
      expect_at_header = 1'b1;
      packet_word = 0;
      packets_done = 0;
    end

    previous_valid <= res_valid;
    previous_ready <= res_ready;
    previous_last <= res_last;
    previous_data <= res_data;

    // drive the link
    case (ready_mode)
      0: res_ready <= 1'b1;
      1: res_ready <= $urandom_range(255) >= ready_low_chance;
      default: res_ready <= 1'b0;
    endcase
  end

  // Register port monitor

  always @(posedge clk_cfg) begin
    int age;
    age = cfg_age_now();

    if (cfg_armed) begin
      if ($isunknown(cfg_ack)) begin
        fail("cfg_ack unknown after reset");
      end
      if (cfg_ack && $isunknown(cfg_rdata)) begin
        fail("cfg_rdata unknown while cfg_ack is high");
      end
      if (age > CFG_RESET_DELAY && cfg_ack) begin
        fail("cfg_ack high while rst_cfg_n is asserted");
      end
      if (age == 0 && cfg_age == 0) begin
        if (cfg_ack && !previous_ack && !previous_req) begin
          fail("cfg_ack rose without cfg_req");
        end
        if (!cfg_ack && previous_ack && previous_req) begin
          fail("cfg_ack fell while cfg_req was still high");
        end
        if (cfg_ack && previous_ack && !previous_we && cfg_rdata !== previous_rdata) begin
          fail($sformatf("cfg_rdata changed from %08h to %08h while cfg_ack was high", previous_rdata, cfg_rdata));
        end
      end
    end
    if (age == CFG_RESET_DELAY) begin
      cfg_armed = 1'b1;
    end

    previous_req <= cfg_req;
    previous_ack <= cfg_ack;
    previous_we <= cfg_we;
    previous_rdata <= cfg_rdata;
  end

  always @(posedge cfg_ack) begin
    cfg_ack_rises++;
  end

  // Waits

  task automatic tick();
    @(posedge clk_trig);
    #(0.05);
  endtask

  task automatic cfg_tick();
    @(posedge clk_cfg);
    #(0.05);
  endtask

  // Register port requester

  task automatic cfg_transfer(input bit write, input logic [5:0] address, input logic [31:0] data,
                              input bit back_to_back, output logic [31:0] read_data, output bit aborted);
    int waited;
    aborted = 1'b0;
    read_data = 32'd0;

    // A back-to-back request rises in the cycle in which cfg_ack is seen low, the fastest rate
    if (!back_to_back) begin
      cfg_tick();
    end
    cfg_req <= 1'b1;
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= write ? data : $urandom;

    // wait for the acknowledge
    waited = 0;
    do begin
      cfg_tick();
      waited++;
      if (cfg_abort) begin
        aborted = 1'b1;
        return;
      end
      if (waited > 2000) begin
        fail($sformatf("no cfg_ack for the %s of address %02h", write ? "write" : "read", address));
        return;
      end
    end while (!cfg_ack);
    read_data = cfg_rdata;
    if (write) begin
      cfg_settle_from = $realtime;
      index_at_change = expect_index;
    end
    cfg_req <= 1'b0;

    // wait for the acknowledge to fall
    waited = 0;
    do begin
      cfg_tick();
      waited++;
      if (cfg_abort) begin
        aborted = 1'b1;
        return;
      end
      if (waited > 2000) begin
        fail($sformatf("cfg_ack stays high after the access to address %02h", address));
        return;
      end
    end while (cfg_ack);
  endtask

  task automatic cfg_write(input logic [5:0] address, input logic [31:0] data, input bit back_to_back = 1'b0);
    logic [31:0] read_data;
    bit          aborted;
    cfg_transfer(1'b1, address, data, back_to_back, read_data, aborted);
    if (aborted) begin
      $display("register %02h write of %08h cut by rst_cfg_n at %s", address, data, now_text());
    end else begin
      $display("register %02h written with %08h, acknowledged at %0.3f ns", address, data, cfg_settle_from);
    end
  endtask

  task automatic cfg_read(input logic [5:0] address, input logic [31:0] expected);
    logic [31:0] read_data;
    bit          aborted;
    cfg_transfer(1'b0, address, 32'd0, 1'b0, read_data, aborted);
    if (read_data !== expected) begin
      fail($sformatf("register %02h reads %08h, expected %08h", address, read_data, expected));
    end else begin
      $display("register %02h reads %08h at %s", address, read_data, now_text());
    end
  endtask

  task automatic cfg_read_id();
    logic [31:0] read_data;
    bit          aborted;
    cfg_transfer(1'b0, 6'h00, 32'd0, 1'b0, read_data, aborted);
    if (read_data[31:8] !== 24'h445446 || read_data[7:4] !== 4'd0 || read_data[3:0] < 1 || read_data[3:0] > 3) begin
      fail($sformatf("ID reads %08h, expected 445446 and N_ENGINES 1 to 3", read_data));
    end else if (engines > 0 && read_data[3:0] != engines) begin
      fail($sformatf("ID reads %08h, expected N_ENGINES %0d", read_data, engines));
    end else begin
      $display("ID reads %08h (N_ENGINES %0d) at %s", read_data, read_data[3:0], now_text());
    end
  endtask

  // Resets

  // Lower rst_trig_n. Words queued from here on, or from an earlier hold of the input,
  // wait until the reset holds the port.
  task automatic trig_reset_fall();
    rst_trig_n = 1'b0;
    if (in_barrier < 0) begin
      in_barrier = in_tail;
    end
    trig_flush_tail = in_barrier;
  endtask

  task automatic trig_reset_assert(input int cycles);
    trig_assert_offset = period_ns * 0.4 * $urandom_range(0, 100) / 100.0;
    #(trig_assert_offset);
    trig_reset_fall();
    $display("rst_trig_n asserted for %0d cycles at %s", cycles, now_text());
    fork
      begin
        repeat (cycles) @(posedge clk_trig);
        #(0.05 + trig_assert_offset + 0.001);
        rst_trig_n = 1'b1;
      end
    join_none
  endtask

  task automatic cfg_reset_assert(input int cycles, input bit drop_request);
    cfg_assert_offset = CFG_PERIOD_NS * 0.8 * $urandom_range(0, 100) / 100.0;
    #(cfg_assert_offset);
    rst_cfg_n = 1'b0;
    index_at_change = expect_index;
    if (drop_request && cfg_req) begin
      cfg_abort = 1'b1;
      cfg_req = 1'b0;
    end
    $display("rst_cfg_n asserted for %0d clk_cfg cycles at %s", cycles, now_text());
    fork
      begin
        repeat (cycles) @(posedge clk_cfg);
        #(0.05 + cfg_assert_offset + 0.001);
        rst_cfg_n = 1'b1;
        cfg_settle_from = $realtime;
      end
    join_none
  endtask

  task automatic wait_cfg_release();
    while (!rst_cfg_n) begin
      cfg_tick();
    end
    cfg_abort = 1'b0;
  endtask

  task automatic reset_trig(input logic [63:0] arg);
    int          trigger;
    int          cycles;
    int          count;
    int          start;
    logic [5:0]  address;
    logic [31:0] data;
    trigger = int'(arg[63:60]);
    cycles = int'(arg[59:50]);
    count = int'(arg[49:38]);
    address = arg[37:32];
    data = arg[31:0];
    case (trigger)
      AT_INPUT_WORD: begin
        start = in_accepted;
        while (in_accepted - start < count) begin
          tick();
        end
        $display("reset after input word %0d of the burst", count);
        trig_reset_assert(cycles);
      end
      AT_OUTPUT_WORD: begin
        start = consumed;
        if (count == 0) begin
          while (!res_valid) begin
            tick();
          end
        end
        while (consumed - start < count) begin
          tick();
        end
        $display("reset after output word %0d of the packet", count);
        trig_reset_assert(cycles);
      end
      DURING_WRITE: begin
        fork
          cfg_write(address, data);
          begin
            while (!cfg_req) begin
              tick();
            end
            repeat (count) tick();
            $display("reset %0d cycles into the write of %08h to register %02h", count, data, address);
            trig_reset_assert(cycles);
          end
        join
      end
      default: begin
        trig_reset_assert(cycles);
      end
    endcase
  endtask

  task automatic reset_cfg(input logic [63:0] arg);
    int          trigger;
    int          cycles;
    int          count;
    logic [5:0]  address;
    logic [31:0] data;
    trigger = int'(arg[63:60]);
    cycles = int'(arg[59:50]);
    count = int'(arg[49:38]);
    address = arg[37:32];
    data = arg[31:0];
    case (trigger)
      DURING_WRITE: begin
        fork
          cfg_write(address, data);
          begin
            while (!cfg_req) begin
              cfg_tick();
            end
            repeat (count) @(posedge clk_cfg);
            $display("reset %0d clk_cfg cycles into the write of %08h to register %02h", count, data, address);
            cfg_reset_assert(cycles, 1'b1);
          end
        join
        wait_cfg_release();
      end
      REQUEST_HELD: begin
        cfg_reset_assert(cycles, 1'b1);
        repeat (CFG_RESET_DELAY) @(posedge clk_cfg);
        $display("request raised while rst_cfg_n is asserted");
        cfg_write(address, data);
        wait_cfg_release();
      end
      REQUEST_AFTER: begin
        cfg_reset_assert(cycles, 1'b1);
        wait_cfg_release();
        $display("request raised right after rst_cfg_n rises");
        cfg_write(address, data);
      end
      default: begin
        cfg_reset_assert(cycles, 1'b1);
      end
    endcase
  endtask

  // Write one register a, b, a, b back to back, with rst_trig_n low from a time after the third
  // acknowledge to a time after the fourth, so that the fourth write lands inside the reset
  task automatic reload_race(input logic [63:0] arg);
    real         fall_ns;
    real         rise_ns;
    logic [5:0]  address;
    logic [31:0] first;
    logic [31:0] second;
    int          acks;
    real         fall_at;
    real         rise_at;
    real         ready_at;
    fall_ns = arg[63:52] / 10.0;
    rise_ns = arg[51:40] / 10.0;
    address = arg[37:32];
    first = {16'd0, arg[31:16]};
    second = {16'd0, arg[15:0]};
    reload_report();
    reload_errors = errors;
    acks = cfg_ack_rises;
    fall_at = 0.0;
    rise_at = 0.0;
    fork
      begin
        cfg_write(address, first);
        cfg_write(address, second, 1'b1);
        cfg_write(address, first, 1'b1);
        cfg_write(address, second, 1'b1);
      end
      begin
        wait (cfg_ack_rises == acks + 3);
        #(fall_ns);
        fall_at = $realtime;
        if (cfg_ack_rises != acks + 3) begin
          fail("the fourth write was acknowledged before rst_trig_n fell");
        end
        trig_reset_fall();
        wait (cfg_ack_rises == acks + 4);
        #(rise_ns);
        rst_trig_n = 1'b1;
        rise_at = $realtime;
      end
    join

    // check the reset length and the reload
    if (rise_at - fall_at < TRIG_RESET_CYCLES * period_ns) begin
      fail($sformatf("rst_trig_n was low for %0.3f ns, less than %0d clk_trig cycles", rise_at - fall_at, TRIG_RESET_CYCLES));
    end
    while (!trk_ready && $realtime - rise_at < RELOAD_NS + period_ns) begin
      tick();
    end
    ready_at = $realtime - 0.05;
    if (!trk_ready || ready_at - rise_at > RELOAD_NS) begin
      fail($sformatf("trk_ready is not high %0.0f ns after rst_trig_n rose", RELOAD_NS));
    end
    reload_races++;
    reload_text = $sformatf("rst_trig_n low from %0.1f ns after write 3 to %0.1f ns after write 4 (%0.1f ns), trk_ready %0.1f ns later",
                            fall_ns, rise_ns, rise_at - fall_at, ready_at - rise_at);
  endtask

  // Command interpreter

  task automatic push_track(input bit last, input logic [63:0] word);
    if (in_tail - in_head >= QUEUE_DEPTH) begin
      fail("the track queue of the testbench is full");
      finish_run();
    end
    in_queue[in_tail % QUEUE_DEPTH] = {last, word};
    in_tail++;
  endtask

  task automatic wait_output(input int index);
    longint start;
    start = cycle;
    while (expect_index < index) begin
      tick();
      if (cycle - start > 30000) begin
        fail($sformatf("no progress: %0d of %0d result words after %0d cycles", expect_index, index, cycle - start));
        finish_run();
      end
    end
  endtask

  task automatic settle();
    real ready_at;
    wait_cfg_release();
    ready_at = cfg_settle_from + SETTLE_NS + 2.0 * period_ns;
    while ($realtime < ready_at) begin
      tick();
    end
  endtask

  task automatic figure_time(input int id);
    string name;
    case (id)
      1: name = "full_start_ns";
      2: name = "full_end_ns";
      3: name = "quarter_start_ns";
      4: name = "quarter_end_ns";
      5: name = "idle_start_ns";
      default: name = "idle_end_ns";
    endcase
    $display("FIGURE %s %0.1f", name, $realtime);
  endtask

  task automatic figure_rate(input longint first, input longint last);
    longint span;
    int     rate;
    int     shortest;
    int     longest;
    while (packets <= last) begin
      tick();
    end
    span = header_cycle[last] - header_cycle[first];
    rate = int'((span + last - first - 1) / (last - first));
    $display("packets %0d to %0d: %0d cycles for %0d events", first, last, span, last - first);
    $display("FIGURE cycles_per_event %0d", rate);

    // Hold the full-load period to 23 x 12 / E + D + 37 cycles. The drain D lies between the
    // engine latency (88) and its value at one engine (103), because more engines start the last pairs sooner.
    if (engines > 0) begin
      shortest = 23 * 12 / engines + 88 + 37;
      longest = 23 * 12 / engines + 103 + 37;
      if (rate < shortest || rate > longest) begin
        fail($sformatf("%0d cycles an event at N_ENGINES %0d, expected %0d to %0d", rate, engines, shortest, longest));
      end else begin
        $display("%0d cycles an event at N_ENGINES %0d, inside %0d to %0d", rate, engines, shortest, longest);
      end
    end
  endtask

  task automatic check_latency(input longint drain_cycles);
    longint latency;
    longint turn;
    latency = last_header_cycle - last_track_cycle;

    // add the wait for engine 0's turn, since the tile's four-cycle count runs free from the clk_trig reset
    turn = ((release_cycle - last_track_cycle) % 4 + 4) % 4;
    if (release_cycle < 0 || last_track_cycle < release_cycle || latency <= 0) begin
      fail("no clk_trig reset, last track and result header in that order, so no drain latency to check");
    end else if (latency != drain_cycles + turn) begin
      fail($sformatf("drain latency from trk_last to the result header is %0d cycles, expected %0d (%0d and %0d for the engine's turn)",
                     latency, drain_cycles + turn, drain_cycles, turn));
    end else begin
      $display("drain latency %0d cycles from trk_last to the result header (%0d and %0d for the engine's turn)",
               latency, drain_cycles, turn);
    end
  endtask

  task automatic run_commands();
    logic [71:0] entry;
    logic [7:0]  op;
    logic [63:0] arg;
    for (int pc = 1; pc < stim_count; pc++) begin
      entry = stim[pc];
      op = entry[71:64];
      arg = entry[63:0];
      case (op)
        OP_TRACK: push_track(1'b0, arg);
        OP_TRACK_LAST: push_track(1'b1, arg);
        OP_WAIT_CYCLES: repeat (int'(arg)) tick();
        OP_WAIT_INPUT: begin
          while (in_head < in_tail) begin
            tick();
          end
        end
        OP_WAIT_OUTPUT: wait_output(int'(arg));
        OP_MARK: mark_cycle = cycle;
        OP_WAIT_MARK: begin
          while (cycle < mark_cycle + longint'(arg)) begin
            tick();
          end
        end
        OP_SETTLE: settle();
        OP_CHECK_PENDING: begin
          if (index_at_change > int'(arg)) begin
            fail("the event had left before the configuration changed, so the case does not test a change during an event");
          end
        end
        OP_CHECK_LATENCY: check_latency(longint'(arg));
        OP_CFG_WRITE: cfg_write(arg[37:32], arg[31:0]);
        OP_CFG_READ: cfg_read(arg[37:32], arg[31:0]);
        OP_CFG_READ_ID: cfg_read_id();
        OP_FLUSH_TO: trig_flush_to = int'(arg);
        OP_RESET_TRIG: reset_trig(arg);
        OP_RESET_CFG: reset_cfg(arg);
        OP_RELOAD_RACE: reload_race(arg);
        OP_RESET_BOTH: begin
          fork
            trig_reset_assert(int'(arg[31:16]));
            cfg_reset_assert(int'(arg[15:0]), 1'b1);
          join
        end
        OP_READY: begin
          ready_mode = int'(arg[63:56]);
          ready_low_chance = int'(arg[7:0]);
        end
        OP_GAPS: in_gap_chance = int'(arg);
        OP_HOLD_INPUT: in_barrier = in_tail;
        OP_STALL_CLEAR: stall_cycles = 0;
        OP_STALL_CHECK: begin
          if (stall_cycles < longint'(arg)) begin
            fail($sformatf("trk_ready held back the input for only %0d cycles", stall_cycles));
          end else begin
            $display("trk_ready held back the input for %0d cycles", stall_cycles);
          end
        end
        OP_PHASE: $display("phase %0s at %s", arg, now_text());
        OP_FIGURE_TIME: figure_time(int'(arg));
        OP_FIGURE_RATE: figure_rate(int'(arg[63:32]), int'(arg[31:0]));
        OP_END: begin
          wait_output(expect_count);
          repeat (20) tick();
          if (expect_index != expect_count) begin
            fail($sformatf("%0d result words missing", expect_count - expect_index));
          end
          finish_run();
          return;
        end
        default: begin
          fail($sformatf("unknown command %02h at line %0d of the case file", op, pc));
          finish_run();
          return;
        end
      endcase
    end
    fail("the case file has no end command");
    finish_run();
  endtask

  // Load the case files and run

  initial begin
    string stim_file;
    string expect_file;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      stim_file = $sformatf("tests/cases/bench_%s_%0d_stim.hex", test_name, seed);
      expect_file = $sformatf("tests/cases/bench_%s_%0d_expect.hex", test_name, seed);
    end else begin
      stim_file = $sformatf("tests/cases/bench_%s_stim.hex", test_name);
      expect_file = $sformatf("tests/cases/bench_%s_expect.hex", test_name);
    end
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("error_limit=%d", error_limit));
    if ($value$plusargs("engines=%d", engines)) begin
      $display("the ID register must give N_ENGINES %0d", engines);
    end
    $display("run %s, seed %0d, clk_trig period %0.4f ns", test_name, seed, period_ns);

    // check that both files were read
    stim[0] = 72'd0;
    expect_words[0] = 68'd0;
    $readmemh(stim_file, stim);
    $readmemh(expect_file, expect_words);
    if (stim[0][71:64] !== OP_HEADER || stim[0][63:48] !== MAGIC) begin
      $display("BENCH FAIL: cannot read %s", stim_file);
      $finish;
    end
    if (expect_words[0][67:64] !== 4'hA || expect_words[0][63:48] !== MAGIC) begin
      $display("BENCH FAIL: cannot read %s", expect_file);
      $finish;
    end
    stim_count = int'(stim[0][23:0]);
    watchdog_cycles = longint'(stim[0][47:24]) * 1000;
    expect_count = int'(expect_words[0][23:0]);
    expect_index = 1;
    trig_flush_to = 1;
    $display("%0d commands, %0d result words, watchdog %0d cycles", stim_count - 1, expect_count - 1, watchdog_cycles);
    run_commands();
  end

  // Watchdog

  always @(posedge clk_trig) begin
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: the run is still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

endmodule
