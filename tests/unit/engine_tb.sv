// Refit engine unit testbench

`timescale 1ns / 1ps

module engine_tb;

  localparam integer LATENCY = 88;
  localparam integer MAX_CASES = 4096;
  localparam integer QUEUE_DEPTH = 64;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         pair_valid = 1'b0;
  reg  [63:0] track_pos = 64'd0;
  reg  [63:0] track_neg = 64'd0;
  reg  [4:0]  pos_index = 5'd0;
  reg  [4:0]  neg_index = 5'd0;
  reg  [14:0] r_ref = 15'd0;
  wire        result_valid;
  wire [63:0] result;
  wire        busy;

  dtf_engine dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pair_valid   (pair_valid),
    .track_pos    (track_pos),
    .track_neg    (track_neg),
    .pos_index    (pos_index),
    .neg_index    (neg_index),
    .r_ref        (r_ref),
    .result_valid (result_valid),
    .result       (result),
    .busy         (busy)
  );

  always #0.5 clk = ~clk;

  // Case table
  reg [63:0] case_pos [0:MAX_CASES-1];
  reg [63:0] case_neg [0:MAX_CASES-1];
  reg [4:0]  case_pos_index [0:MAX_CASES-1];
  reg [4:0]  case_neg_index [0:MAX_CASES-1];
  reg [14:0] case_r_ref [0:MAX_CASES-1];
  reg [63:0] case_result [0:MAX_CASES-1];
  integer    case_count = 0;

  // Expected results in flight
  integer    expect_case [0:QUEUE_DEPTH-1];
  longint    expect_cycle [0:QUEUE_DEPTH-1];
  integer    expect_head = 0;
  integer    expect_tail = 0;

  longint    cycle = 0;
  integer    passed = 0;
  integer    failed = 0;
  integer    progress_step = 500;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Accept a field of exactly the given number of hexadecimal digits
  function automatic bit hex_field(input string text, input integer digits);
    if (text.len() != digits) begin
      return 1'b0;
    end
    for (int position = 0; position < digits; position++) begin
      if (!((text[position] >= "0" && text[position] <= "9") || (text[position] >= "a" && text[position] <= "f")
            || (text[position] >= "A" && text[position] <= "F"))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Read the cases
  task automatic read_cases(input string path);
    integer file;
    integer fields;
    string  line;
    string  text_pos;
    string  text_neg;
    string  text_pos_index;
    string  text_neg_index;
    string  text_radius;
    string  text_result;
    reg [63:0] word_pos;
    reg [63:0] word_neg;
    reg [63:0] word_result;
    reg [7:0]  index_pos;
    reg [7:0]  index_neg;
    reg [15:0] radius;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("engine_tb: FAIL, cannot open %s", path);
      $fatal(1, "missing vectors");
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      fields = $sscanf(line, "%s %s %s %s %s %s", text_pos, text_neg, text_pos_index, text_neg_index, text_radius, text_result);
      if (fields != 6 || !hex_field(text_pos, 16) || !hex_field(text_neg, 16) || !hex_field(text_pos_index, 2)
          || !hex_field(text_neg_index, 2) || !hex_field(text_radius, 4) || !hex_field(text_result, 16)) begin
        $display("engine_tb: FAIL, unreadable line: %s", line);
        $fatal(1, "unreadable vectors");
      end
      if (case_count == MAX_CASES) begin
        $fatal(1, "too many vectors");
      end
      void'($sscanf(line, "%h %h %h %h %h %h", word_pos, word_neg, index_pos, index_neg, radius, word_result));
      case_pos[case_count] = word_pos;
      case_neg[case_count] = word_neg;
      case_pos_index[case_count] = index_pos[4:0];
      case_neg_index[case_count] = index_neg[4:0];
      case_r_ref[case_count] = radius[14:0];
      case_result[case_count] = word_result;
      case_count = case_count + 1;
    end
    $fclose(file);
    if (case_count == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
    $display("engine_tb: read %0d cases from %s", case_count, path);
  endtask

  // Drive one pair on the falling edge, so that the next rising edge takes it
  task automatic send_pair(input integer index);
    @(negedge clk);
    pair_valid = 1'b1;
    track_pos = case_pos[index];
    track_neg = case_neg[index];
    pos_index = case_pos_index[index];
    neg_index = case_neg_index[index];
    r_ref = case_r_ref[index];
    expect_case[expect_tail % QUEUE_DEPTH] = index;
    expect_cycle[expect_tail % QUEUE_DEPTH] = cycle + LATENCY;
    expect_tail = expect_tail + 1;
    @(negedge clk);
    pair_valid = 1'b0;
    track_pos = $urandom();
    track_neg = {$urandom(), $urandom()};
    r_ref = $urandom();
  endtask

  task automatic idle(input integer cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Compare every result with the case and its due cycle
  always @(negedge clk) begin
    if (rst_n && result_valid) begin
      if (expect_head == expect_tail) begin
        $display("engine_tb: unexpected result %016h at cycle %0d", result, cycle);
        failed = failed + 1;
      end else begin
        if (expect_cycle[expect_head % QUEUE_DEPTH] != cycle) begin
          $display("engine_tb: case %0d arrived at cycle %0d, due at %0d",
                   expect_case[expect_head % QUEUE_DEPTH], cycle, expect_cycle[expect_head % QUEUE_DEPTH]);
          failed = failed + 1;
        end else if (result !== case_result[expect_case[expect_head % QUEUE_DEPTH]]) begin
          $display("engine_tb: case %0d result %016h, expected %016h",
                   expect_case[expect_head % QUEUE_DEPTH], result, case_result[expect_case[expect_head % QUEUE_DEPTH]]);
          failed = failed + 1;
        end else begin
          passed = passed + 1;
        end
        expect_head = expect_head + 1;
        if ((passed + failed) % progress_step == 0) begin
          $display("engine_tb: %0d results checked, %0d failed", passed + failed, failed);
        end
      end
    end
    if (rst_n && expect_head != expect_tail && cycle > expect_cycle[expect_head % QUEUE_DEPTH]) begin
      $display("engine_tb: case %0d missing at cycle %0d", expect_case[expect_head % QUEUE_DEPTH], cycle);
      failed = failed + 1;
      expect_head = expect_head + 1;
    end
  end

  // Check busy while pairs are inside and after they leave
  always @(negedge clk) begin
    if (rst_n && expect_head != expect_tail && expect_cycle[expect_head % QUEUE_DEPTH] - LATENCY < cycle && !busy) begin
      $display("engine_tb: busy low at cycle %0d with %0d pairs inside", cycle, expect_tail - expect_head);
      failed = failed + 1;
    end
  end

  task automatic drain;
    wait (expect_head == expect_tail);
    @(negedge clk);
    @(negedge clk);
    if (busy) begin
      $display("engine_tb: busy high at cycle %0d after the last result", cycle);
      failed = failed + 1;
    end
  endtask

  task automatic reset_engine(input integer cycles);
    @(negedge clk);
    rst_n = 1'b0;
    idle(cycles);
    rst_n = 1'b1;
  endtask

  // Watchdog
  initial begin
    #2000000;
    $display("engine_tb: FAIL, watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    string  path;
    integer index;
    integer gap;
    integer burst;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/engine_vectors.txt";
    end
    read_cases(path);
    reset_engine(16);
    idle(4);
    if (busy || result_valid) begin
      $display("engine_tb: busy or result_valid high after reset");
      failed = failed + 1;
    end

    // Send one pair every four cycles
    $display("engine_tb: dense run, one pair every 4 cycles");
    for (index = 0; index < case_count; index = index + 1) begin
      send_pair(index);
      idle(2);
    end
    drain();

    // Send bursts with gaps, keeping the four-cycle phase
    $display("engine_tb: burst run, gaps of 4 to 200 cycles");
    index = 0;
    while (index < case_count) begin
      burst = 1 + ($urandom() % 24);
      while (burst > 0 && index < case_count) begin
        send_pair(case_count - 1 - index);
        gap = ($urandom() % 4 == 0) ? 4 * ($urandom() % 6) : 0;
        idle(2 + gap);
        index = index + 1;
        burst = burst - 1;
      end
      idle(4 * ($urandom() % 50));
    end
    drain();

    // Reset in mid-traffic, then send again
    $display("engine_tb: reset with pairs in flight");
    for (index = 0; index < 20 && index < case_count; index = index + 1) begin
      send_pair(index);
      idle(2);
    end
    @(negedge clk);
    rst_n = 1'b0;
    expect_head = expect_tail;
    idle(16);
    rst_n = 1'b1;
    idle(2);
    if (busy || result_valid) begin
      $display("engine_tb: busy or result_valid high after a reset in mid-traffic");
      failed = failed + 1;
    end
    idle(LATENCY + 8);
    for (index = 20; index < 60 && index < case_count; index = index + 1) begin
      send_pair(index);
      idle(2);
    end
    drain();

    $display("engine_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "engine_tb: FAIL");
    end
    $display("engine_tb: PASS");
    $finish;
  end

endmodule
