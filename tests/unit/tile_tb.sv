// Tile unit testbench

`timescale 1ns/1ps

module tile_tb;

  parameter N_ENGINES = 2;

  // Line flags, as tests/unit/tile_cases.py writes them
  localparam WAIT_DONE = 0;
  localparam DIST_VALID = 1;
  localparam SEL = 4;
  localparam POP = 10;
  localparam EXPECT_VALID = 11;
  localparam QUIET = 12;
  localparam RESET = 13;
  localparam PAIR_LIMIT = 16384;
  localparam WAIT_LIMIT = 2000;
  localparam STORE_ENTRIES = 8 * N_ENGINES;
  localparam FIFO_DEPTH = 4;
  localparam QUEUE_SIZE = 16;
  localparam RESULT_SIZE = 32;
  localparam INTERVAL = 12 / N_ENGINES;

  reg         clk_trig;
  reg         rst_n;
  reg         dist_valid;
  reg  [1:0]  dist_kind;
  reg         dist_sel;
  reg  [4:0]  dist_index;
  reg  [63:0] dist_data;
  reg         coll_pop;
  wire        coll_done;
  wire        coll_valid;
  wire [63:0] coll_data;
  wire [1:0]  scan_out;

  dtf_tile #(
    .N_ENGINES(N_ENGINES)
  ) dut (
    .clk_trig(clk_trig),
    .rst_n(rst_n),
    .dist_valid(dist_valid),
    .dist_kind(dist_kind),
    .dist_sel(dist_sel),
    .dist_index(dist_index),
    .dist_data(dist_data),
    .coll_pop(coll_pop),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .coll_done(coll_done),
    .coll_valid(coll_valid),
    .coll_data(coll_data),
    .scan_out(scan_out)
  );

  // Clock
  initial begin
    clk_trig = 1'b0;
    forever #0.52 clk_trig = ~clk_trig;
  end

  integer errors;
  integer cycle;
  integer line_number;

  task fail;
    input [1023:0] message;
    begin
      errors = errors + 1;
      $display("tile_tb: ERROR at cycle %0d, line %0d: %0s", cycle, line_number, message);
      if (errors > 20) begin
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // Pair table from the model
  reg [207:0] pair_table [0:PAIR_LIMIT-1];
  reg         pair_used [0:PAIR_LIMIT-1];
  integer     pair_total;
  integer     pairs_issued;
  integer     pairs_all;
  integer     search;
  reg         pair_found;

  // Engine ports, gathered so that one block can loop over the engines
  wire [N_ENGINES-1:0]    seed_read_bus;
  wire [N_ENGINES-1:0]    entry_read_bus;
  wire [N_ENGINES-1:0]    azimuth_read_bus;
  wire [N_ENGINES-1:0]    exit_read_bus;
  wire [7*N_ENGINES-1:0]  seed_tag_bus;
  wire [7*N_ENGINES-1:0]  entry_tag_bus;
  wire [7*N_ENGINES-1:0]  azimuth_tag_bus;
  wire [7*N_ENGINES-1:0]  exit_tag_bus;
  wire [N_ENGINES-1:0]    result_valid_bus;
  wire [64*N_ENGINES-1:0] result_bus;
  wire [N_ENGINES-1:0]    table_seed_bus;
  wire [N_ENGINES-1:0]    table_a_bus;
  wire [N_ENGINES-1:0]    table_b_bus;

  genvar port;
  generate
    for (port = 0; port < N_ENGINES; port = port + 1) begin : g_port
      assign seed_read_bus[port] = dut.g_engine[port].u_engine.seed_read;
      assign entry_read_bus[port] = dut.g_engine[port].u_engine.entry_read;
      assign azimuth_read_bus[port] = dut.g_engine[port].u_engine.azimuth_read;
      assign exit_read_bus[port] = dut.g_engine[port].u_engine.exit_read;
      assign seed_tag_bus[7*port +: 7] = dut.g_engine[port].u_engine.seed_tag;
      assign entry_tag_bus[7*port +: 7] = dut.g_engine[port].u_engine.entry_tag;
      assign azimuth_tag_bus[7*port +: 7] = dut.g_engine[port].u_engine.azimuth_tag;
      assign exit_tag_bus[7*port +: 7] = dut.g_engine[port].u_engine.exit_tag;
      assign result_valid_bus[port] = dut.g_engine[port].u_engine.result_valid;
      assign result_bus[64*port +: 64] = dut.g_engine[port].u_engine.result;
      assign table_seed_bus[port] = dut.g_engine[port].u_engine.u_seed.table_read;
      assign table_a_bus[port] = dut.g_engine[port].u_engine.u_finish.finish_valid[3];
      assign table_b_bus[port] = dut.g_engine[port].u_engine.u_finish.finish_valid[4];
    end
  endgenerate

  // Held positions and track store as the loads leave them
  reg  [63:0] held_track [0:2];
  reg  [4:0]  held_index [0:2];
  reg  [47:0] store_track [0:STORE_ENTRIES-1];
  reg  [4:0]  store_index [0:STORE_ENTRIES-1];
  reg         store_valid [0:STORE_ENTRIES-1];
  integer     last_read [0:STORE_ENTRIES-1];
  reg         read_since_write [0:STORE_ENTRIES-1];
  integer     load_cycle [0:31];
  reg  [2:0]  neg_mask [0:31];

  // Pair FIFO from the pair mask: the k-th passing pair of a negative loaded
  // in cycle t enters at the end of cycle t + 2 + k
  reg  [6:0]  fifo_tag [0:QUEUE_SIZE-1];
  integer     fifo_ready [0:QUEUE_SIZE-1];
  integer     fifo_head;
  integer     fifo_tail;

  // Results due from each engine
  reg  [63:0] due_word [0:N_ENGINES*RESULT_SIZE-1];
  integer     due_cycle [0:N_ENGINES*RESULT_SIZE-1];
  integer     due_head [0:N_ENGINES-1];
  integer     due_tail [0:N_ENGINES-1];

  // Figures of the event in progress
  integer     edge_count;
  integer     phase_zero;
  reg         phase_known;
  integer     event_first_load;
  integer     event_last_load;
  integer     event_interval_min;
  integer     event_interval_max;
  integer     event_fifo_max;
  integer     event_latest;
  integer     event_margin;
  integer     reads_checked;
  integer     results_checked;
  integer     shared_triples [0:N_ENGINES-1];
  reg  [N_ENGINES-1:0] table_a_before;
  reg  [N_ENGINES-1:0] table_b_before;
  reg  [N_ENGINES-1:0] table_a_twice;

  integer     engine_number;
  integer     slot_number;
  integer     entry;
  integer     held_slot;
  integer     ready_count;
  integer     margin;
  integer     pushes;
  reg  [6:0]  tag;
  reg  [63:0] expected_word;

  task reset_event;
    begin
      event_first_load = -1;
      event_last_load = -1;
      event_interval_min = 1000000;
      event_interval_max = 0;
      event_fifo_max = 0;
      event_latest = 0;
      event_margin = 1000000;
    end
  endtask

  // Check one read against the store as the loads left it
  task check_read;
    input [6:0] read_tag;
    input [8*12:1] name;
    begin
      entry = read_tag[4:0] % STORE_ENTRIES;
      if (read_tag[6:5] > 2 || !dut.u_pair.held_valid[read_tag[6:5]] || !store_valid[entry]
          || store_index[entry] !== read_tag[4:0]) begin
        $display("tile_tb: %0s read of tag %h at cycle %0d, store entry %0d holds negative %0d", name, read_tag, edge_count,
                 entry, store_index[entry]);
        fail("a read found a store entry or held position that its tag does not name");
      end
      last_read[entry] = edge_count;
      read_since_write[entry] = 1'b1;
      reads_checked = reads_checked + 1;
    end
  endtask

  // Follow the store, the FIFO and every engine at each rising edge. Reads are
  // checked before the loads of the same edge, which they do not see.
  always @(posedge clk_trig) begin
    if (!rst_n) begin
      fifo_head = fifo_tail;
      phase_known = 1'b0;
      for (engine_number = 0; engine_number < N_ENGINES; engine_number = engine_number + 1) begin
        due_head[engine_number] = due_tail[engine_number];
      end
      for (entry = 0; entry < STORE_ENTRIES; entry = entry + 1) begin
        read_since_write[entry] = 1'b0;
      end
      table_a_before = 0;
      table_b_before = 0;
      table_a_twice = 0;
    end else begin
      // Reads
      for (engine_number = 0; engine_number < N_ENGINES; engine_number = engine_number + 1) begin
        if (seed_read_bus[engine_number]) check_read(seed_tag_bus[7*engine_number +: 7], "seed");
        if (entry_read_bus[engine_number]) check_read(entry_tag_bus[7*engine_number +: 7], "ring entry");
        if (azimuth_read_bus[engine_number]) check_read(azimuth_tag_bus[7*engine_number +: 7], "ring azimuth");
        if (exit_read_bus[engine_number]) check_read(exit_tag_bus[7*engine_number +: 7], "exit");
      end

      // FIFO occupancy in this cycle
      ready_count = 0;
      for (search = fifo_head; search < fifo_tail; search = search + 1) begin
        if (fifo_ready[search % QUEUE_SIZE] <= edge_count) begin
          ready_count = ready_count + 1;
        end
      end
      if (ready_count > event_fifo_max) begin
        event_fifo_max = ready_count;
      end
      if (ready_count > FIFO_DEPTH) begin
        fail("the pair FIFO would hold more than four pairs");
      end

      // A waiting pair must be issued in its engine's phase
      if (phase_known && ready_count > 0 && (edge_count - phase_zero) % 4 < N_ENGINES
          && !dut.issue[(edge_count - phase_zero) % 4]) begin
        $display("tile_tb: engine %0d not issued at cycle %0d with %0d pairs in the FIFO", (edge_count - phase_zero) % 4,
                 edge_count, ready_count);
        fail("a pair waited at the FIFO head in its engine's phase");
      end

      // Issues
      for (engine_number = 0; engine_number < N_ENGINES; engine_number = engine_number + 1) begin
        if (dut.issue[engine_number]) begin
          tag = dut.head_tag;
          if (!phase_known) begin
            phase_zero = (edge_count - engine_number) % 4;
            phase_known = 1'b1;
          end else if ((edge_count - phase_zero) % 4 != engine_number) begin
            fail("an engine was issued a pair outside its phase");
          end
          if (ready_count == 0) begin
            fail("an engine was issued a pair before it entered the FIFO");
          end else begin
            if (fifo_tag[fifo_head % QUEUE_SIZE] !== tag) begin
              $display("tile_tb: issued tag %h, FIFO head %h", tag, fifo_tag[fifo_head % QUEUE_SIZE]);
              fail("the issued tag is not the FIFO head");
            end
            fifo_head = fifo_head + 1;
            ready_count = ready_count - 1;
          end
          if (edge_count - load_cycle[tag[4:0]] > event_latest) begin
            event_latest = edge_count - load_cycle[tag[4:0]];
          end
          if (edge_count - load_cycle[tag[4:0]] > 20) begin
            fail("a pair was issued more than 20 cycles after its negative was loaded");
          end

          // Find the pair that the tag names among those the model refits
          held_slot = tag[6:5];
          entry = tag[4:0] % STORE_ENTRIES;
          pair_found = 1'b0;
          for (search = 0; search < pair_total; search = search + 1) begin
            if (!pair_found && !pair_used[search] && held_slot < 3
                && pair_table[search][207:144] == held_track[held_slot]
                && pair_table[search][143:96] == store_track[entry]
                && pair_table[search][79:72] == {3'd0, held_index[held_slot]}
                && pair_table[search][71:64] == {3'd0, tag[4:0]}
                && pair_table[search][63:48] == {1'b0, dut.r_ref}) begin
              pair_found = 1'b1;
              pair_used[search] = 1'b1;
              expected_word = {pair_table[search][47:32], held_index[held_slot], tag[4:0], pair_table[search][31:16],
                               pair_table[search][15:0], 6'd0};
            end
          end
          if (!pair_found) begin
            $display("tile_tb: tag %h names %h and %h (%0d, %0d), R_REF %0d", tag, held_track[held_slot % 3],
                     store_track[entry], held_index[held_slot % 3], tag[4:0], dut.r_ref);
            fail("a pair reached an engine that the model does not refit");
            expected_word = 64'd0;
          end
          due_word[engine_number * RESULT_SIZE + due_tail[engine_number] % RESULT_SIZE] = expected_word;
          due_cycle[engine_number * RESULT_SIZE + due_tail[engine_number] % RESULT_SIZE] = edge_count + 88;
          due_tail[engine_number] = due_tail[engine_number] + 1;
          pairs_issued = pairs_issued + 1;
          pairs_all = pairs_all + 1;
        end
      end

      // Results, each 88 cycles after its issue
      for (engine_number = 0; engine_number < N_ENGINES; engine_number = engine_number + 1) begin
        search = engine_number * RESULT_SIZE + due_head[engine_number] % RESULT_SIZE;
        if (result_valid_bus[engine_number]) begin
          if (due_head[engine_number] == due_tail[engine_number] || due_cycle[search] != edge_count) begin
            $display("tile_tb: engine %0d result %h at cycle %0d", engine_number, result_bus[64*engine_number +: 64], edge_count);
            fail("an engine result came when none was due");
          end else begin
            if (result_bus[64*engine_number +: 64] !== due_word[search]) begin
              $display("tile_tb: engine %0d result %h, expected %h", engine_number, result_bus[64*engine_number +: 64],
                       due_word[search]);
              fail("an engine result differs from the model");
            end
            results_checked = results_checked + 1;
            due_head[engine_number] = due_head[engine_number] + 1;
          end
        end else if (due_head[engine_number] != due_tail[engine_number] && due_cycle[search] <= edge_count) begin
          fail("an engine result did not come 88 cycles after its issue");
          due_head[engine_number] = due_head[engine_number] + 1;
        end
      end

      // Shared table: one request a cycle, and count its three requests in a row
      for (engine_number = 0; engine_number < N_ENGINES; engine_number = engine_number + 1) begin
        if (table_seed_bus[engine_number] + table_a_bus[engine_number] + table_b_bus[engine_number] > 1) begin
          fail("two requests met at an engine's shared pair table");
        end
        if (table_seed_bus[engine_number] && table_b_before[engine_number] && table_a_twice[engine_number]) begin
          shared_triples[engine_number] = shared_triples[engine_number] + 1;
        end
      end
      table_a_twice = table_a_before;
      table_a_before = table_a_bus;
      table_b_before = table_b_bus;

      // Loads
      if (dut.u_pair.pos_load) begin
        held_track[dut.u_pair.pos_slot] = dut.u_pair.word_data;
        held_index[dut.u_pair.pos_slot] = dut.u_pair.word_index;
      end
      if (dut.u_pair.neg_load) begin
        entry = dut.u_pair.word_index % STORE_ENTRIES;
        if (read_since_write[entry]) begin
          margin = edge_count - last_read[entry];
          if (margin < event_margin) begin
            event_margin = margin;
          end
          if (margin < 4) begin
            $display("tile_tb: store entry %0d loaded %0d cycles after its last read", entry, margin);
            fail("a store entry was loaded within four cycles of its last read");
          end
        end
        store_track[entry] = dut.u_pair.word_data[63:16];
        store_index[entry] = dut.u_pair.word_index;
        store_valid[entry] = 1'b1;
        read_since_write[entry] = 1'b0;
        load_cycle[dut.u_pair.word_index] = edge_count;
        if (event_first_load < 0) begin
          event_first_load = edge_count;
        end
        if (event_last_load >= 0) begin
          if (edge_count - event_last_load < event_interval_min) begin
            event_interval_min = edge_count - event_last_load;
          end
          if (edge_count - event_last_load > event_interval_max) begin
            event_interval_max = edge_count - event_last_load;
          end
        end
        event_last_load = edge_count;
        pushes = 0;
        for (slot_number = 0; slot_number < 3; slot_number = slot_number + 1) begin
          if (neg_mask[dut.u_pair.word_index][slot_number]) begin
            fifo_tag[fifo_tail % QUEUE_SIZE] = {slot_number[1:0], dut.u_pair.word_index};
            fifo_ready[fifo_tail % QUEUE_SIZE] = edge_count + 3 + pushes;
            fifo_tail = fifo_tail + 1;
            pushes = pushes + 1;
          end
        end
      end
    end
    edge_count = edge_count + 1;
  end

  // Event figures by alignment of the first negative to phase 0
  reg         full_seen [0:3];
  integer     full_fifo [0:3];
  integer     full_latest [0:3];
  integer     full_margin [0:3];
  reg         close_seen [0:3];
  integer     close_fifo [0:3];
  integer     held_driven;
  integer     negatives_driven;
  integer     alignment;

  // Gated clock edges
  integer root_edges;
  initial root_edges = 0;
  always @(posedge dut.clk_root) begin
    root_edges = root_edges + 1;
  end

  // Expected answers, indexed by cycle modulo 8
  reg        expect_valid [0:7];
  reg [63:0] expect_data [0:7];
  reg        expect_set [0:7];

  integer    lines_file;
  integer    status;
  reg [15:0] flags;
  reg [63:0] line_data;
  reg [63:0] line_expect;
  reg [1023:0] path;
  reg [1023:0] text;
  integer    wait_cycles;
  integer    reset_age;
  integer    quiet_checked;
  integer    answers;
  integer    edges_before;
  reg  [N_ENGINES+1:0] enables_before;
  reg        done_fell;
  reg        word0_after_reset;
  integer    slot;

  // Check the finish's magnitude loads
  // The offset 0 registers must take a new value only at the edge that ends
  // offset 0. A load in a later slot still leaves the right value for offset 2,
  // so no result shows it.
  integer magnitude_loads;
  initial magnitude_loads = 0;

  genvar engine;
  generate
    for (engine = 0; engine < N_ENGINES; engine = engine + 1) begin : g_magnitude
      wire [63:0] magnitude = {dut.g_engine[engine].u_engine.u_finish.curv_magnitude_a,
                               dut.g_engine[engine].u_engine.u_finish.curv_magnitude_b,
                               dut.g_engine[engine].u_engine.u_finish.tanl_magnitude_a,
                               dut.g_engine[engine].u_engine.u_finish.tanl_magnitude_b};
      reg  [63:0] magnitude_before;
      reg         slot_before;

      always @(negedge clk_trig) begin
        if (rst_n && reset_age >= 3) begin
          if (magnitude !== magnitude_before) begin
            if (slot_before) begin
              magnitude_loads = magnitude_loads + 1;
            end else begin
              $display("tile_tb: engine %0d magnitudes %h, before %h", engine, magnitude, magnitude_before);
              fail("a finish magnitude register loaded outside offset 0");
            end
          end
        end
        magnitude_before <= magnitude;
        slot_before <= dut.g_engine[engine].u_engine.u_finish.finish_valid[0];
      end
    end
  endgenerate

  // Compare the outputs with what this cycle expects
  task check_outputs;
    begin
      slot = cycle % 8;
      if (reset_age == 3 && !word0_after_reset && coll_done !== 1'b1) begin
        fail("coll_done is not high after reset");
      end
      if (reset_age >= 3) begin
        if ((^{coll_done, coll_valid, coll_data}) === 1'bx) begin
          fail("unknown collection output after reset");
        end else if (expect_set[slot]) begin
          if (coll_valid !== expect_valid[slot] || coll_data !== expect_data[slot]) begin
            $display("tile_tb: got %b %h, expected %b %h", coll_valid, coll_data, expect_valid[slot], expect_data[slot]);
            fail("collection answer differs");
          end
          if (coll_valid) begin
            answers = answers + 1;
          end
        end else if (coll_valid !== 1'b0 || coll_data !== 64'd0) begin
          fail("collection output without a pop four cycles earlier");
        end
      end
      expect_set[slot] = 1'b0;
      if (!coll_done) begin
        done_fell = 1'b1;
      end
    end
  endtask

  // Advance one cycle: check, then drive at the falling edge
  task next_cycle;
    begin
      @(negedge clk_trig);
      cycle = cycle + 1;
      if (rst_n) begin
        reset_age = reset_age + 1;
      end else begin
        reset_age = 0;
      end
      check_outputs;
    end
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    pairs_issued = 0;
    pairs_all = 0;
    quiet_checked = 0;
    answers = 0;
    done_fell = 1'b0;
    word0_after_reset = 1'b0;
    reset_age = 0;
    edge_count = 0;
    phase_zero = 0;
    phase_known = 1'b0;
    fifo_head = 0;
    fifo_tail = 0;
    reads_checked = 0;
    results_checked = 0;
    held_driven = 0;
    negatives_driven = 0;
    table_a_before = 0;
    table_b_before = 0;
    table_a_twice = 0;
    reset_event;
    for (slot = 0; slot < N_ENGINES; slot = slot + 1) begin
      due_head[slot] = 0;
      due_tail[slot] = 0;
      shared_triples[slot] = 0;
    end
    for (slot = 0; slot < STORE_ENTRIES; slot = slot + 1) begin
      store_valid[slot] = 1'b0;
      read_since_write[slot] = 1'b0;
    end
    for (slot = 0; slot < 32; slot = slot + 1) begin
      neg_mask[slot] = 3'd0;
      load_cycle[slot] = 0;
    end
    for (slot = 0; slot < 4; slot = slot + 1) begin
      full_seen[slot] = 1'b0;
      full_fifo[slot] = 0;
      full_latest[slot] = 0;
      full_margin[slot] = 1000000;
      close_seen[slot] = 1'b0;
      close_fifo[slot] = 0;
    end
    rst_n = 1'b0;
    dist_valid = 1'b0;
    dist_kind = 2'd0;
    dist_sel = 1'b0;
    dist_index = 5'd0;
    dist_data = 64'd0;
    coll_pop = 1'b0;
    for (slot = 0; slot < 8; slot = slot + 1) begin
      expect_set[slot] = 1'b0;
    end

    // Load the pair table
    for (search = 0; search < PAIR_LIMIT; search = search + 1) begin
      pair_table[search] = 208'd0;
      pair_used[search] = 1'b0;
    end
    if (!$value$plusargs("pairs=%s", path)) begin
      $display("tile_tb: +pairs= is missing");
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh(path, pair_table);
    pair_total = 0;
    for (search = 0; search < PAIR_LIMIT; search = search + 1) begin
      if (pair_table[search] !== 208'd0) begin
        pair_total = search + 1;
      end
    end
    $display("tile_tb: %0d pairs in the table, N_ENGINES %0d", pair_total, N_ENGINES);

    // Open the cycle lines
    if (!$value$plusargs("lines=%s", path)) begin
      $display("tile_tb: +lines= is missing");
      $display("BENCH FAIL");
      $finish;
    end
    lines_file = $fopen(path, "r");
    if (lines_file == 0) begin
      $display("tile_tb: cannot open the cycle lines");
      $display("BENCH FAIL");
      $finish;
    end
    status = $fgets(text, lines_file);
    line_number = 0;

    while (!$feof(lines_file)) begin
      status = $fscanf(lines_file, "%h %h %h\n", flags, line_data, line_expect);
      if (status == 3) begin
        line_number = line_number + 1;

        // Wait for coll_done after it has fallen for this event
        if (flags[WAIT_DONE]) begin
          dist_valid = 1'b0;
          coll_pop = 1'b0;
          wait_cycles = 0;
          while (!coll_done && wait_cycles < WAIT_LIMIT) begin
            next_cycle;
            wait_cycles = wait_cycles + 1;
          end
          if (!coll_done) begin
            fail("coll_done did not rise");
          end
          if (!done_fell) begin
            fail("coll_done did not fall during the event");
          end
          if (pairs_issued != line_expect) begin
            $display("tile_tb: %0d pairs issued, %0d expected", pairs_issued, line_expect);
            fail("pair count differs");
          end
          if (line_number % 20 == 0) begin
            $display("tile_tb: line %0d, cycle %0d, event done after %0d cycles of wait", line_number, cycle, wait_cycles);
          end

          // Record the event's figures by its alignment to phase 0
          if (phase_known && event_first_load >= 0) begin
            alignment = (event_first_load - phase_zero) % 4;
            if (event_interval_min >= INTERVAL && event_latest > (N_ENGINES == 1 ? 14 : N_ENGINES == 2 ? 9 : 6)) begin
              $display("tile_tb: a pair issued %0d cycles after its negative's load at alignment %0d", event_latest, alignment);
              fail("a pair was issued later than the bound of the track lifetime");
            end
            if (held_driven == 3 && negatives_driven == 24 && pairs_issued == 72 && event_interval_min == INTERVAL
                && event_interval_max == INTERVAL) begin
              if (N_ENGINES == 1 && event_latest != (alignment == 0 ? 12 : alignment == 1 ? 11 : alignment == 2 ? 14 : 13)) begin
                $display("tile_tb: latest issue t + %0d at alignment %0d", event_latest, alignment);
                fail("the latest issue of the full-load pattern differs from the specification");
              end
              full_seen[alignment] = 1'b1;
              if (event_fifo_max > full_fifo[alignment]) full_fifo[alignment] = event_fifo_max;
              if (event_latest > full_latest[alignment]) full_latest[alignment] = event_latest;
              if (event_margin < full_margin[alignment]) full_margin[alignment] = event_margin;
            end
            if (held_driven == 3 && pairs_issued == 3 * negatives_driven && event_interval_min < INTERVAL) begin
              close_seen[alignment] = 1'b1;
              if (event_fifo_max > close_fifo[alignment]) close_fifo[alignment] = event_fifo_max;
            end
          end
        end else begin
          // Drive the line
          rst_n = !flags[RESET];
          dist_valid = flags[DIST_VALID];
          dist_kind = flags[3:2];
          dist_sel = flags[SEL];
          dist_index = flags[9:5];
          dist_data = line_data;
          coll_pop = flags[POP];
          if (flags[DIST_VALID] && flags[3:2] == 2'd0 && flags[9:5] == 5'd0) begin
            done_fell = 1'b0;
            pairs_issued = 0;
            word0_after_reset = 1'b1;
            held_driven = 0;
            negatives_driven = 0;
            reset_event;
          end
          if (flags[DIST_VALID] && flags[3:2] == 2'd1 && flags[SEL]) begin
            held_driven = held_driven + 1;
          end
          if (flags[DIST_VALID] && flags[3:2] == 2'd2) begin
            neg_mask[flags[9:5]] = line_expect[2:0];
            negatives_driven = negatives_driven + 1;
          end
          if (flags[RESET]) begin
            word0_after_reset = 1'b0;
            for (slot = 0; slot < 8; slot = slot + 1) begin
              expect_set[slot] = 1'b0;
            end
          end
          if (flags[POP]) begin
            slot = (cycle + 4) % 8;
            expect_set[slot] = 1'b1;
            expect_valid[slot] = flags[EXPECT_VALID];
            expect_data[slot] = line_expect;
          end
          edges_before = root_edges;
          enables_before = {dut.pair_enable, dut.keeper_enable, dut.engine_enable};
          next_cycle;
          if (flags[QUIET]) begin
            quiet_checked = quiet_checked + 1;
            if (root_edges != edges_before) begin
              fail("the root clock ran in a cycle where the tile had nothing to do");
            end
            if (|enables_before) begin
              $display("tile_tb: pair, keeper and engine gate enables %b", enables_before);
              fail("a level 2 gate was open in a cycle where the tile had nothing to do");
            end
          end
        end
      end
    end

    // Drain
    dist_valid = 1'b0;
    coll_pop = 1'b0;
    repeat (8) begin
      next_cycle;
    end
    $display("tile_tb: %0d cycles, %0d pairs refitted, %0d answers checked, %0d quiet cycles checked",
             cycle, pairs_all, answers, quiet_checked);
    $display("tile_tb: %0d magnitude loads checked", magnitude_loads);
    if (magnitude_loads == 0) begin
      fail("no magnitude load was seen, so the load check did not run");
    end
    $display("tile_tb: %0d reads checked against the store, %0d engine results against the model", reads_checked,
             results_checked);
    if (reads_checked == 0 || results_checked == 0) begin
      fail("no read or no engine result was checked");
    end

    // Full-load pattern and FIFO case at each alignment, except in a fault case
    for (slot = 0; slot < 4 && !$test$plusargs("fault"); slot = slot + 1) begin
      if (full_seen[slot] && full_margin[slot] == 1000000) begin
        $display("tile_tb: full load at alignment %0d, FIFO at most %0d, latest issue t + %0d, no store entry reused", slot,
                 full_fifo[slot], full_latest[slot]);
      end else if (full_seen[slot]) begin
        $display("tile_tb: full load at alignment %0d, FIFO at most %0d, latest issue t + %0d, store margin %0d", slot,
                 full_fifo[slot], full_latest[slot], full_margin[slot]);
      end else begin
        $display("tile_tb: full load at alignment %0d not run", slot);
        fail("the full-load pattern missed an alignment");
      end
      if (N_ENGINES == 1) begin
        if (close_seen[slot] && close_fifo[slot] == FIFO_DEPTH) begin
          $display("tile_tb: negatives 6 cycles apart at alignment %0d, FIFO at most %0d", slot, close_fifo[slot]);
        end else begin
          $display("tile_tb: negatives 6 cycles apart at alignment %0d, run %0d, FIFO at most %0d", slot, close_seen[slot],
                   close_fifo[slot]);
          fail("the FIFO's fourth entry was not filled at an alignment");
        end
      end
    end
    for (slot = 0; slot < N_ENGINES && !$test$plusargs("fault"); slot = slot + 1) begin
      $display("tile_tb: engine %0d, shared pair table asked in three cycles in a row %0d times", slot, shared_triples[slot]);
      if (shared_triples[slot] == 0) begin
        fail("an engine's shared pair table never served three requests in a row");
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5000000;
    $display("tile_tb: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
