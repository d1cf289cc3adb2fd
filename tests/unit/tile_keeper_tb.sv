// Keeper unit testbench

`timescale 1ns/1ps

module tile_keeper_tb;

  localparam CYCLES = 40000;

  reg         clk;
  reg         rst_n;
  reg         insert_valid;
  reg  [63:0] insert_data;
  reg         pop;
  wire        head_valid;
  wire [63:0] head_data;
  wire [3:0]  count;

  dtf_keeper dut (
    .clk(clk),
    .rst_n(rst_n),
    .insert_valid(insert_valid),
    .insert_data(insert_data),
    .pop(pop),
    .head_valid(head_valid),
    .head_data(head_data),
    .count(count)
  );

  initial begin
    clk = 1'b0;
    forever #0.52 clk = ~clk;
  end

  // Reference list, highest key first
  reg [63:0] model_data [0:8];
  integer    model_count;
  integer    errors;
  integer    cycle;
  integer    position;
  integer    index;
  integer    inserts;
  integer    pops;
  integer    both;
  integer    drops;
  integer    mode;
  reg [31:0] random_word;

  task model_step;
    input        do_insert;
    input [63:0] data;
    input        do_pop;
    begin
      // Pop first, then insert among the rest
      if (do_pop && model_count > 0) begin
        for (index = 0; index < 8; index = index + 1) begin
          model_data[index] = model_data[index + 1];
        end
        model_count = model_count - 1;
      end
      if (do_insert) begin
        position = 0;
        while (position < model_count && model_data[position][63:38] > data[63:38]) begin
          position = position + 1;
        end
        for (index = 8; index > position; index = index - 1) begin
          model_data[index] = model_data[index - 1];
        end
        model_data[position] = data;
        if (model_count == 8) begin
          drops = drops + 1;
        end else begin
          model_count = model_count + 1;
        end
      end
    end
  endtask

  task check;
    begin
      if (head_valid !== (model_count > 0) || count !== model_count[3:0]
          || (model_count > 0 && head_data !== model_data[0])) begin
        errors = errors + 1;
        $display("tile_keeper_tb: ERROR at cycle %0d: head %b %h count %0d, expected %b %h count %0d",
                 cycle, head_valid, head_data, count, model_count > 0, model_data[0], model_count);
        if (errors > 10) begin
          $display("BENCH FAIL");
          $finish;
        end
      end
    end
  endtask

  initial begin
    errors = 0;
    model_count = 0;
    inserts = 0;
    pops = 0;
    both = 0;
    drops = 0;
    rst_n = 1'b0;
    insert_valid = 1'b0;
    insert_data = 64'd0;
    pop = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      check;

      // Phases: fill and overflow, drain, mixed with both at once
      mode = (cycle / 500) % 3;
      random_word = $urandom;
      insert_valid = (mode == 0) ? (random_word[3:0] < 4'd12) : (mode == 1) ? (random_word[3:0] < 4'd3) : random_word[0];
      pop = (mode == 0) ? (random_word[7:4] < 4'd2) : (mode == 1) ? (random_word[7:4] < 4'd12) : random_word[1];
      insert_data = {$urandom, $urandom};
      if (random_word[10:8] == 3'd0 && model_count > 0) begin
        // Repeat a held key to test ties
        insert_data[63:38] = model_data[random_word[13:11] % model_count][63:38];
      end
      if (random_word[16:14] == 3'd0) begin
        insert_data[63:48] = 16'hFFFF;
      end
      if (random_word[19:17] == 3'd0) begin
        insert_data[63:48] = 16'h0000;
      end
      inserts = inserts + insert_valid;
      pops = pops + pop;
      both = both + (insert_valid && pop);
      model_step(insert_valid, insert_data, pop);
      if (cycle % 10000 == 0) begin
        $display("tile_keeper_tb: cycle %0d, %0d entries", cycle, model_count);
      end
    end

    @(negedge clk);
    check;
    $display("tile_keeper_tb: %0d inserts, %0d pops, %0d both in one cycle, %0d dropped", inserts, pops, both, drops);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
