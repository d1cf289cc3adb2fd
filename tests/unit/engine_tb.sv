// Refit engine unit testbench

`timescale 1ns / 1ps

module engine_tb;

  parameter integer N_ENGINES = 1;

  localparam integer LATENCY = 88;
  localparam integer MAX_CASES = 4096;
  localparam integer QUEUE_DEPTH = 64;
  localparam integer GROUP_LIMIT = 128;
  localparam integer STORE_ENTRIES = 8 * N_ENGINES;
  localparam integer SLOTS = 3;
  // Latest issue after a negative's load that the track lifetime allows (t + 20)
  localparam integer LOAD_LEAD = 20;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         pair_valid = 1'b0;
  reg  [6:0]  pair_tag = 7'd0;
  reg  [14:0] r_ref = 15'd0;
  wire [6:0]  seed_tag;
  wire        seed_read;
  wire [15:0] seed_phi_a;
  wire [15:0] seed_phi_b;
  wire [6:0]  entry_tag;
  wire        entry_read;
  wire [15:0] entry_curv_a;
  wire [15:0] entry_curv_b;
  wire [6:0]  azimuth_tag;
  wire        azimuth_read;
  wire [15:0] azimuth_phi_a;
  wire [15:0] azimuth_phi_b;
  wire [6:0]  exit_tag;
  wire        exit_read;
  wire [15:0] exit_curv_a;
  wire [15:0] exit_phi_a;
  wire [15:0] exit_tanl_a;
  wire [15:0] exit_curv_b;
  wire [15:0] exit_phi_b;
  wire [15:0] exit_tanl_b;
  wire [4:0]  exit_pos_index;
  wire        result_valid;
  wire [63:0] result;
  wire        busy;

  dtf_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pair_valid     (pair_valid),
    .pair_tag       (pair_tag),
    .r_ref          (r_ref),
    .seed_tag       (seed_tag),
    .seed_phi_a     (seed_phi_a),
    .seed_phi_b     (seed_phi_b),
    .seed_read      (seed_read),
    .entry_tag      (entry_tag),
    .entry_curv_a   (entry_curv_a),
    .entry_curv_b   (entry_curv_b),
    .entry_read     (entry_read),
    .azimuth_tag    (azimuth_tag),
    .azimuth_phi_a  (azimuth_phi_a),
    .azimuth_phi_b  (azimuth_phi_b),
    .azimuth_read   (azimuth_read),
    .exit_tag       (exit_tag),
    .exit_curv_a    (exit_curv_a),
    .exit_phi_a     (exit_phi_a),
    .exit_tanl_a    (exit_tanl_a),
    .exit_curv_b    (exit_curv_b),
    .exit_phi_b     (exit_phi_b),
    .exit_tanl_b    (exit_tanl_b),
    .exit_pos_index (exit_pos_index),
    .exit_read      (exit_read),
    .result_valid   (result_valid),
    .result         (result),
    .busy           (busy)
  );

  // Pair table on its own, swept over every index
  reg  [9:0]  table_index = 10'd0;
  wire [15:0] table_sine;
  wire [15:0] table_cosine;
  wire [15:0] table_magnitude;

  dtf_pair_rom u_table (
    .index            (table_index),
    .sine             (table_sine),
    .cosine           (table_cosine),
    .cosine_magnitude (table_magnitude)
  );

  always #0.5 clk = ~clk;

  // Held positions and track store of the pair former
  // A store entry keeps bits 63:16 of its negative track, and the bench keeps
  // the neg_index of its last write beside it.
  reg  [63:0] held_track [0:SLOTS-1];
  reg  [4:0]  held_index [0:SLOTS-1];
  reg         held_written [0:SLOTS-1];
  reg  [47:0] store_track [0:STORE_ENTRIES-1];
  reg  [4:0]  store_index [0:STORE_ENTRIES-1];
  reg         store_written [0:STORE_ENTRIES-1];

  wire [63:0] seed_track_a = held_track[seed_tag[6:5]];
  wire [47:0] seed_track_b = store_track[seed_tag[4:0] % STORE_ENTRIES];
  wire [63:0] entry_track_a = held_track[entry_tag[6:5]];
  wire [47:0] entry_track_b = store_track[entry_tag[4:0] % STORE_ENTRIES];
  wire [63:0] azimuth_track_a = held_track[azimuth_tag[6:5]];
  wire [47:0] azimuth_track_b = store_track[azimuth_tag[4:0] % STORE_ENTRIES];
  wire [63:0] exit_track_a = held_track[exit_tag[6:5]];
  wire [47:0] exit_track_b = store_track[exit_tag[4:0] % STORE_ENTRIES];

  assign seed_phi_a = seed_track_a[47:32];
  assign seed_phi_b = seed_track_b[31:16];
  assign entry_curv_a = entry_track_a[63:48];
  assign entry_curv_b = entry_track_b[47:32];
  assign azimuth_phi_a = azimuth_track_a[47:32];
  assign azimuth_phi_b = azimuth_track_b[31:16];
  assign exit_curv_a = exit_track_a[63:48];
  assign exit_phi_a = exit_track_a[47:32];
  assign exit_tanl_a = exit_track_a[31:16];
  assign exit_curv_b = exit_track_b[47:32];
  assign exit_phi_b = exit_track_b[31:16];
  assign exit_tanl_b = exit_track_b[15:0];
  assign exit_pos_index = held_index[exit_tag[6:5]];

  // Loads, requested at the falling edge and written on the next rising edge
  reg         held_load [0:SLOTS-1];
  reg  [63:0] held_load_track [0:SLOTS-1];
  reg  [4:0]  held_load_index [0:SLOTS-1];
  reg         store_load = 1'b0;
  reg  [63:0] store_load_track = 64'd0;
  reg  [4:0]  store_load_index = 5'd0;

  always @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (held_load[slot]) begin
        held_track[slot] <= held_load_track[slot];
        held_index[slot] <= held_load_index[slot];
        held_written[slot] <= 1'b1;
      end
    end
    if (store_load) begin
      store_track[store_load_index % STORE_ENTRIES] <= store_load_track[63:16];
      store_index[store_load_index % STORE_ENTRIES] <= store_load_index;
      store_written[store_load_index % STORE_ENTRIES] <= 1'b1;
    end
  end

  // Case table
  reg [63:0] case_pos [0:MAX_CASES-1];
  reg [63:0] case_neg [0:MAX_CASES-1];
  reg [4:0]  case_pos_index [0:MAX_CASES-1];
  reg [4:0]  case_neg_index [0:MAX_CASES-1];
  reg [14:0] case_r_ref [0:MAX_CASES-1];
  reg [63:0] case_result [0:MAX_CASES-1];
  integer    case_slot [0:MAX_CASES-1];
  integer    case_event [0:MAX_CASES-1];
  integer    case_count = 0;
  integer    vector_count = 0;
  integer    event_first [0:255];
  integer    event_size [0:255];
  integer    event_count = 0;

  // Pair table outputs from the model
  reg [15:0] table_expect_sine [0:1023];
  reg [15:0] table_expect_cosine [0:1023];
  reg [15:0] table_expect_magnitude [0:1023];

  // Expected results in flight
  integer    expect_case [0:QUEUE_DEPTH-1];
  longint    expect_cycle [0:QUEUE_DEPTH-1];
  reg [6:0]  expect_tag [0:QUEUE_DEPTH-1];
  integer    expect_head = 0;
  integer    expect_tail = 0;

  longint    cycle = 0;
  integer    passed = 0;
  integer    failed = 0;
  integer    progress_step = 500;
  integer    reads_checked = 0;
  integer    tight_exit_loads = 0;
  integer    tight_seed_loads = 0;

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

  task automatic open_file(input string path, output integer file);
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("engine_tb: FAIL, cannot open %s", path);
      $fatal(1, "missing input");
    end
  endtask

  task automatic add_case(input [63:0] word_pos, input [63:0] word_neg, input [7:0] index_pos, input [7:0] index_neg,
                          input [15:0] radius, input [63:0] word_result, input integer slot, input integer number);
    if (case_count == MAX_CASES) begin
      $fatal(1, "too many cases");
    end
    case_pos[case_count] = word_pos;
    case_neg[case_count] = word_neg;
    case_pos_index[case_count] = index_pos[4:0];
    case_neg_index[case_count] = index_neg[4:0];
    case_r_ref[case_count] = radius[14:0];
    case_result[case_count] = word_result;
    case_slot[case_count] = slot;
    case_event[case_count] = number;
    case_count = case_count + 1;
  endtask

  // Read the vectors, one pair each
  task automatic read_vectors(input string path);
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
    open_file(path, file);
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
      void'($sscanf(line, "%h %h %h %h %h %h", word_pos, word_neg, index_pos, index_neg, radius, word_result));
      add_case(word_pos, word_neg, index_pos, index_neg, radius, word_result, -1, -1);
    end
    $fclose(file);
    vector_count = case_count;
    if (vector_count == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
    $display("engine_tb: read %0d vectors from %s", vector_count, path);
  endtask

  // Read the event streams: held positions, negatives and every pair's result
  task automatic read_events(input string path);
    integer file;
    integer fields;
    string  line;
    string  text [0:7];
    reg [7:0]  number;
    reg [3:0]  slot;
    reg [63:0] word_pos;
    reg [7:0]  index_pos;
    reg [63:0] word_neg;
    reg [7:0]  index_neg;
    reg [15:0] radius;
    reg [63:0] word_result;
    integer    first;
    open_file(path, file);
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      fields = $sscanf(line, "%s %s %s %s %s %s %s %s", text[0], text[1], text[2], text[3], text[4], text[5], text[6], text[7]);
      if (fields != 8 || !hex_field(text[0], 2) || !hex_field(text[1], 1) || !hex_field(text[2], 16) || !hex_field(text[3], 2)
          || !hex_field(text[4], 16) || !hex_field(text[5], 2) || !hex_field(text[6], 4) || !hex_field(text[7], 16)) begin
        $display("engine_tb: FAIL, unreadable line: %s", line);
        $fatal(1, "unreadable events");
      end
      void'($sscanf(line, "%h %h %h %h %h %h %h %h", number, slot, word_pos, index_pos, word_neg, index_neg, radius, word_result));
      if (slot >= SLOTS || number > event_count || (number < event_count - 1 && event_count > 0)) begin
        $display("engine_tb: FAIL, event line out of order: %s", line);
        $fatal(1, "unreadable events");
      end
      if (number == event_count) begin
        event_first[event_count] = case_count;
        event_size[event_count] = 0;
        event_count = event_count + 1;
      end

      // Every pair of an event shares its held positions, store entries and R_REF
      first = event_first[number];
      for (int other = first; other < case_count; other++) begin
        if ((case_slot[other] == slot && (case_pos[other] != word_pos || case_pos_index[other] != index_pos[4:0]))
            || (case_neg_index[other] == index_neg[4:0] && case_neg[other] != word_neg) || case_r_ref[other] != radius[14:0]) begin
          $display("engine_tb: FAIL, event %0d does not share its tracks: %s", number, line);
          $fatal(1, "unreadable events");
        end
      end
      add_case(word_pos, word_neg, index_pos, index_neg, radius, word_result, slot, number);
      event_size[number] = event_size[number] + 1;
    end
    $fclose(file);
    if (event_count == 0) begin
      $fatal(1, "no events in %s", path);
    end
    $display("engine_tb: read %0d events, %0d pairs, from %s", event_count, case_count - vector_count, path);
  endtask

  // Read the pair table outputs
  task automatic read_table(input string path);
    integer file;
    integer count;
    string  line;
    reg [11:0] index;
    reg [15:0] sine;
    reg [15:0] cosine;
    reg [15:0] magnitude;
    open_file(path, file);
    count = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      if ($sscanf(line, "%h %h %h %h", index, sine, cosine, magnitude) != 4 || index != count) begin
        $display("engine_tb: FAIL, unreadable line: %s", line);
        $fatal(1, "unreadable pair table");
      end
      table_expect_sine[count] = sine;
      table_expect_cosine[count] = cosine;
      table_expect_magnitude[count] = magnitude;
      count = count + 1;
    end
    $fclose(file);
    if (count != 1024) begin
      $fatal(1, "%s holds %0d indexes, not 1024", path, count);
    end
  endtask

  // Sweep the pair table
  task automatic sweep_table(input string path);
    integer differences;
    integer magnitude_differences;
    differences = 0;
    magnitude_differences = 0;
    for (int index = 0; index < 1024; index++) begin
      table_index = index[9:0];
      #0.01;
      if (table_sine !== table_expect_sine[index] || table_cosine !== table_expect_cosine[index]) begin
        $display("engine_tb: pair table index %0d sine %h cosine %h, expected %h %h", index, table_sine, table_cosine,
                 table_expect_sine[index], table_expect_cosine[index]);
      end
      differences = differences + (table_sine !== table_expect_sine[index]) + (table_cosine !== table_expect_cosine[index]);
      if (table_magnitude !== table_expect_magnitude[index]) begin
        $display("engine_tb: pair table index %0d cosine magnitude %h, expected %h", index, table_magnitude,
                 table_expect_magnitude[index]);
        magnitude_differences = magnitude_differences + 1;
      end
      if (index == 0 || index == 256 || index == 512 || index == 768 || index == 1023) begin
        $display("engine_tb: pair table index %4d sine %6d cosine %6d", index, $signed(table_sine), $signed(table_cosine));
      end
    end
    $display("engine_tb: pair table, 1024 indexes against %s, %0d differences, %0d in the cosine magnitude",
             path, differences, magnitude_differences);
    failed = failed + differences + magnitude_differences;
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

  // Check one read port against the pairs in flight and the store
  task automatic check_read(input string name, input bit read, input [6:0] tag, input integer first, input integer step,
                            input integer count);
    bit     expected;
    reg [6:0] expected_tag;
    longint offset;
    integer entry;
    expected = 1'b0;
    expected_tag = 7'd0;
    for (int position = expect_head; position < expect_tail; position++) begin
      offset = cycle - (expect_cycle[position % QUEUE_DEPTH] - LATENCY);
      if (offset >= first && offset <= first + step * (count - 1) && (offset - first) % step == 0) begin
        if (expected) begin
          $display("engine_tb: two pairs read the %0s port at cycle %0d", name, cycle);
        end
        expected = 1'b1;
        expected_tag = expect_tag[position % QUEUE_DEPTH];
      end
    end
    if (read !== expected || (expected && tag !== expected_tag)) begin
      $display("engine_tb: %0s read %b tag %h at cycle %0d, expected %b tag %h", name, read, tag, cycle, expected, expected_tag);
      failed = failed + 1;
    end
    if (read === 1'b1) begin
      entry = tag[4:0] % STORE_ENTRIES;
      if (tag[6:5] >= SLOTS || !held_written[tag[6:5]] || !store_written[entry] || store_index[entry] != tag[4:0]) begin
        $display("engine_tb: %0s read of tag %h at cycle %0d finds store entry %0d holding negative %0d", name, tag, cycle,
                 entry, store_index[entry]);
        failed = failed + 1;
      end
      reads_checked = reads_checked + 1;
    end
  endtask

  // Check every read against the schedule of the track reads
  always @(negedge clk) begin
    if (rst_n) begin
      check_read("seed", seed_read, seed_tag, 1, 1, 1);
      check_read("ring entry", entry_read, entry_tag, 4, 17, 4);
      check_read("ring azimuth", azimuth_read, azimuth_tag, 7, 17, 4);
      check_read("exit", exit_read, exit_tag, 72, 1, 1);
    end
  end

  task automatic idle(input integer cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic drain;
    wait (expect_head == expect_tail);
    @(negedge clk);
    @(negedge clk);
    if (busy) begin
      $display("engine_tb: busy high at cycle %0d after the last result", cycle);
      failed = failed + 1;
    end
  endtask

  // Run one group of pairs that share the held positions and R_REF
  // The cases are issued in order, one every step cycles, with gaps of whole
  // four-cycle steps when spaced is set. A late group loads each negative in
  // the cycle in which its first pair is issued, the last one whose edge the
  // seed read sees, and its held positions in the cycle before. An early group
  // loads each negative as soon as the entry's previous track has had its exit
  // read, but not before the drain or more than LOAD_LEAD cycles ahead of its
  // first pair, and its held positions right after the drain. With
  // after_reset the first pair is issued in the first cycle after the reset.
  task automatic run_group(input integer count, input integer cases [0:GROUP_LIMIT-1], input bit late, input bit spaced,
                           input bit after_reset, input integer stop_after, input integer step);
    longint start;
    longint issue [0:GROUP_LIMIT-1];
    longint load_cycle [0:GROUP_LIMIT-1];
    longint last_exit [0:STORE_ENTRIES-1];
    longint held_cycle;
    longint finish;
    longint now;
    reg [63:0] plan_track [0:STORE_ENTRIES-1];
    reg [4:0]  plan_index [0:STORE_ENTRIES-1];
    bit        plan_set [0:STORE_ENTRIES-1];
    bit        slot_used [0:SLOTS-1];
    integer    entry;
    integer    next;
    integer    seed_until;
    bit        taken;
    bit        wait_edge;

    // Place the issues
    if (!after_reset) begin
      drain();
    end
    start = cycle + 1;
    issue[0] = after_reset ? start : start + 1 + (spaced ? 4 * ($urandom() % 3) : 0);
    for (int position = 1; position < count; position++) begin
      issue[position] = issue[position - 1] + step + ((spaced && $urandom() % 4 == 0) ? 4 * (1 + $urandom() % 5) : 0);
    end
    held_cycle = (late || after_reset) ? issue[0] - 1 : start;

    // Place the loads of the negatives
    for (int index = 0; index < STORE_ENTRIES; index++) begin
      plan_set[index] = 1'b0;
      last_exit[index] = start;
    end
    for (int position = 0; position < count; position++) begin
      entry = case_neg_index[cases[position]] % STORE_ENTRIES;
      load_cycle[position] = -1;
      if (!plan_set[entry] || plan_track[entry] != case_neg[cases[position]] || plan_index[entry] != case_neg_index[cases[position]]) begin
        load_cycle[position] = late ? issue[position] : issue[position] - LOAD_LEAD;
        if (load_cycle[position] < last_exit[entry]) begin
          load_cycle[position] = last_exit[entry];
        end
        if (load_cycle[position] < start) begin
          load_cycle[position] = start;
        end
        // One negative a cycle, as the pair former loads them
        taken = 1'b1;
        while (taken) begin
          taken = 1'b0;
          for (int other = 0; other < position; other++) begin
            if (load_cycle[other] == load_cycle[position]) begin
              taken = 1'b1;
            end
          end
          if (taken) begin
            load_cycle[position] = load_cycle[position] + 1;
          end
        end
        if (load_cycle[position] > issue[position] || load_cycle[position] < last_exit[entry]) begin
          $display("engine_tb: FAIL, the group breaks the track lifetime at entry %0d", entry);
          $fatal(1, "bad schedule");
        end
        if (plan_set[entry] && load_cycle[position] == last_exit[entry]) begin
          tight_exit_loads = tight_exit_loads + 1;
        end
        if (load_cycle[position] == issue[position]) begin
          tight_seed_loads = tight_seed_loads + 1;
        end
        plan_set[entry] = 1'b1;
        plan_track[entry] = case_neg[cases[position]];
        plan_index[entry] = case_neg_index[cases[position]];
      end
      if (issue[position] + 72 > last_exit[entry]) begin
        last_exit[entry] = issue[position] + 72;
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_used[slot] = 1'b0;
    end
    finish = issue[count - 1];
    if (stop_after >= 0 && stop_after < count) begin
      finish = issue[stop_after];
    end

    // Drive the group cycle by cycle
    next = 0;
    seed_until = -1;
    wait_edge = !after_reset;
    forever begin
      if (wait_edge) begin
        @(negedge clk);
      end
      wait_edge = 1'b1;
      now = cycle;
      if (after_reset && now == issue[0]) begin
        rst_n = 1'b1;
        if (busy || result_valid) begin
          $display("engine_tb: busy or result_valid high in the first cycle after a reset");
          failed = failed + 1;
        end
      end
      pair_valid = 1'b0;
      store_load = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        held_load[slot] = 1'b0;
      end
      if (now == held_cycle) begin
        for (int position = 0; position < count; position++) begin
          held_load[case_slot[cases[position]]] = 1'b1;
          held_load_track[case_slot[cases[position]]] = case_pos[cases[position]];
          held_load_index[case_slot[cases[position]]] = case_pos_index[cases[position]];
        end
        if (busy) begin
          $display("engine_tb: FAIL, held positions loaded while the engine is busy");
          failed = failed + 1;
        end
      end
      for (int position = 0; position < count; position++) begin
        if (load_cycle[position] == now) begin
          store_load = 1'b1;
          store_load_track = case_neg[cases[position]];
          store_load_index = case_neg_index[cases[position]];
        end
      end
      if (next < count && issue[next] == now && (stop_after < 0 || next <= stop_after)) begin
        pair_valid = 1'b1;
        pair_tag = {case_slot[cases[next]][1:0], case_neg_index[cases[next]]};
        expect_case[expect_tail % QUEUE_DEPTH] = cases[next];
        expect_cycle[expect_tail % QUEUE_DEPTH] = now + LATENCY;
        expect_tag[expect_tail % QUEUE_DEPTH] = pair_tag;
        expect_tail = expect_tail + 1;
        seed_until = now + 4;
        next = next + 1;
      end
      // R_REF holds still only while a pair is in the seed
      r_ref = (now <= seed_until) ? case_r_ref[cases[0]] : $urandom();
      if (now >= finish) begin
        break;
      end
    end
    @(negedge clk);
    pair_valid = 1'b0;
    store_load = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      held_load[slot] = 1'b0;
    end
  endtask

  // Run every event as one group
  task automatic run_events(input bit spaced, input integer first_late);
    integer cases [0:GROUP_LIMIT-1];
    for (int number = 0; number < event_count; number++) begin
      for (int position = 0; position < event_size[number]; position++) begin
        cases[position] = event_first[number] + position;
      end
      run_group(event_size[number], cases, (number + first_late) % 2 == 1, spaced, 1'b0, -1, 4);
    end
  endtask

  // Run the vectors in groups of up to three, with one held position and one
  // store entry each and one R_REF
  task automatic run_vectors(input bit spaced, input bit reverse);
    integer cases [0:GROUP_LIMIT-1];
    integer count;
    integer index;
    integer order;
    integer slots [0:SLOTS-1];
    integer swap;
    integer other;
    bit     clash;
    integer groups;
    order = 0;
    groups = 0;
    while (order < vector_count) begin
      count = 0;
      while (count < SLOTS && order < vector_count) begin
        index = reverse ? vector_count - 1 - order : order;
        clash = count > 0 && case_r_ref[index] != case_r_ref[cases[0]];
        for (int position = 0; position < count; position++) begin
          if (case_neg_index[cases[position]] % STORE_ENTRIES == case_neg_index[index] % STORE_ENTRIES) begin
            clash = 1'b1;
          end
        end
        if (clash || (spaced && count > 0 && $urandom() % 3 == 0)) begin
          break;
        end
        cases[count] = index;
        count = count + 1;
        order = order + 1;
      end

      // Give the group's positives the held positions in a random order
      for (int slot = 0; slot < SLOTS; slot++) begin
        slots[slot] = slot;
      end
      for (int slot = SLOTS - 1; slot > 0; slot--) begin
        other = $urandom() % (slot + 1);
        swap = slots[slot];
        slots[slot] = slots[other];
        slots[other] = swap;
      end
      for (int position = 0; position < count; position++) begin
        case_slot[cases[position]] = slots[position];
      end
      run_group(count, cases, groups % 2 == 1, spaced, 1'b0, -1, 4);
      groups = groups + 1;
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
    string  table_path;
    string  fault;
    integer cases [0:GROUP_LIMIT-1];

    for (int slot = 0; slot < SLOTS; slot++) begin
      held_load[slot] = 1'b0;
      held_written[slot] = 1'b0;
    end
    for (int entry = 0; entry < STORE_ENTRIES; entry++) begin
      store_written[entry] = 1'b0;
    end
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "";
    end

    // Check the pair table first
    if (!$value$plusargs("pair_table=%s", table_path)) begin
      table_path = "tests/cases/pair_table.txt";
    end
    read_table(table_path);
    sweep_table(table_path);
    if ($test$plusargs("table_only")) begin
      $display("engine_tb: %0d failed", failed);
      if (failed != 0) begin
        $fatal(1, "engine_tb: FAIL");
      end
      $display("engine_tb: PASS");
      $finish;
    end

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/engine_vectors.txt";
    end
    read_vectors(path);
    if (!$value$plusargs("events=%s", path)) begin
      path = "tests/cases/engine_events.txt";
    end
    read_events(path);
    reset_engine(16);
    idle(4);
    if (busy || result_valid) begin
      $display("engine_tb: busy or result_valid high after reset");
      failed = failed + 1;
    end

    // Two pairs two phases apart, so that the seed's table read meets the finish's
    if (fault == "direction_table") begin
      $display("engine_tb: fault case, the second pair issued 74 cycles after the first");
      cases[0] = vector_count;
      cases[1] = vector_count + 1;
      run_group(2, cases, 1'b1, 1'b0, 1'b0, -1, 74);
      drain();
      $display("engine_tb: %0d passed, %0d failed", passed, failed);
      $fatal(1, "engine_tb: FAIL, the fault case ran through");
    end

    // Send full events back to back, one pair every four cycles
    $display("engine_tb: event run, %0d events back to back, one pair every 4 cycles", event_count);
    run_events(1'b0, 0);

    // Send every vector, three at a time in the held positions
    $display("engine_tb: vector run, up to three pairs per load of the held positions");
    run_vectors(1'b0, 1'b0);

    // Send them again with gaps, keeping the four-cycle phase
    $display("engine_tb: burst run, gaps of whole four-cycle steps");
    run_events(1'b1, 1);
    run_vectors(1'b1, 1'b1);
    drain();

    // Reset with the ring full, then a new event on the same store entries
    // from the first cycle after the reset
    $display("engine_tb: reset with pairs in flight, then the next event in the first cycle after it");
    for (int position = 0; position < event_size[0]; position++) begin
      cases[position] = event_first[0] + position;
    end
    run_group(event_size[0], cases, 1'b1, 1'b0, 1'b0, 30, 4);
    @(negedge clk);
    rst_n = 1'b0;
    expect_head = expect_tail;
    idle(15);
    for (int position = 0; position < event_size[1]; position++) begin
      cases[position] = event_first[1] + position;
    end
    run_group(event_size[1], cases, 1'b1, 1'b0, 1'b1, -1, 4);
    drain();

    $display("engine_tb: %0d reads checked against the schedule and the store", reads_checked);
    $display("engine_tb: %0d negatives loaded in the cycle of the exit read of the entry's previous track, %0d in the cycle of their first issue",
             tight_exit_loads, tight_seed_loads);
    $display("engine_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0 || reads_checked == 0 || tight_exit_loads == 0 || tight_seed_loads == 0) begin
      $fatal(1, "engine_tb: FAIL");
    end
    $display("engine_tb: PASS");
    $finish;
  end

endmodule
