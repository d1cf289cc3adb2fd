// Configuration crossing into clk_trig

module dtf_cfg_sync (
  input  wire        clk_cfg,
  input  wire        rst_cfg_n,
  input  wire        rst_cfg_pin_n,
  input  wire        clk_trig,
  input  wire        rst_trig_n,
  input  wire        scan_en,
  input  wire [63:0] config_word0,
  input  wire [63:0] config_word1,
  input  wire        config_written,
  output wire [63:0] shadow_word0,
  output wire [63:0] shadow_word1,
  output reg         shadow_valid
);

  localparam IDLE    = 2'd0;
  localparam LOAD    = 2'd1;
  localparam REQUEST = 2'd2;
  localparam RELEASE = 2'd3;

  // clk_cfg side
  reg  [1:0]   state;
  reg          dirty;
  reg          request;
  reg          busy;
  reg          snapshot_load;
  reg          snapshot_gate_enable;
  reg  [123:0] snapshot;
  wire         snapshot_clk;
  wire         ack_synced;
  wire         reload_synced;
  wire         transfer_start;

  // clk_trig side
  reg          ack;
  reg          shadow_load;
  reg          shadow_gate_enable;
  reg          reload;
  reg          settle_first;
  reg          settle;
  reg          idle_seen;
  reg  [123:0] shadow;
  wire         shadow_clk;
  wire         request_synced;
  wire         busy_synced;
  wire         cfg_running;
  wire         shadow_load_next;
  wire         stale_request;

  dtf_sync2 u_sync_ack (
    .clk (clk_cfg),
    .d   (ack),
    .q   (ack_synced)
  );

  dtf_sync2 u_sync_reload (
    .clk (clk_cfg),
    .d   (reload),
    .q   (reload_synced)
  );

  dtf_sync2 u_sync_request (
    .clk (clk_trig),
    .d   (request),
    .q   (request_synced)
  );

  dtf_sync2 u_sync_busy (
    .clk (clk_trig),
    .d   (busy),
    .q   (busy_synced)
  );

  dtf_sync2 u_sync_cfg_reset (
    .clk (clk_trig),
    .d   (rst_cfg_pin_n),
    .q   (cfg_running)
  );

  // Start a transfer after a write, or when clk_trig asks for a reload
  assign transfer_start = (state == IDLE) & (dirty | reload_synced) & ~ack_synced;

  // A reset leaves the snapshot alone and waits for the acknowledge to fall,
  // so that clk_trig never loads a snapshot that is changing. busy is low
  // exactly while the state is IDLE, with no snapshot awaiting its load.
  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      state <= RELEASE;
      dirty <= 1'b1;
      request <= 1'b0;
      busy <= 1'b1;
      snapshot_load <= 1'b0;
      snapshot_gate_enable <= 1'b1;
    end else begin
      snapshot_load <= transfer_start;
      snapshot_gate_enable <= transfer_start;
      busy <= ~((state == IDLE) & ~transfer_start) & ~((state == RELEASE) & ~ack_synced);
      if (config_written) begin
        dirty <= 1'b1;
      end else if (transfer_start) begin
        dirty <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (transfer_start) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= REQUEST;
        end
        REQUEST: begin
          request <= 1'b1;
          if (request & ack_synced) begin
            request <= 1'b0;
            state <= RELEASE;
          end
        end
        RELEASE: begin
          if (!ack_synced) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  dtf_clock_gate u_snapshot_gate (
    .clk         (clk_cfg),
    .enable      (snapshot_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  // Snapshot held stable while the request is raised
  always @(posedge snapshot_clk) begin
    if (snapshot_load) begin
      snapshot <= {config_word0[63:4], config_word1};
    end
  end

  // Load the shadow once for each request. Requests are ignored while the
  // clk_cfg reset pin is asserted, because the clk_cfg side holds no valid
  // state until its reset has acted. After a clk_trig reset every request is
  // acknowledged without a load until busy, sampled after the reset, has been
  // seen low: a snapshot taken before the reset pin rose belongs to a transfer
  // that had ended by then, so only snapshots taken after the release load.
  assign shadow_load_next = request_synced & ~ack & ~shadow_load & cfg_running & idle_seen;
  assign stale_request = request_synced & ~ack & ~idle_seen;

  always @(posedge clk_trig) begin
    if (!rst_trig_n) begin
      ack <= 1'b0;
      settle_first <= 1'b0;
      settle <= 1'b0;
      idle_seen <= 1'b0;
      shadow_load <= 1'b0;
      shadow_gate_enable <= 1'b1;
      shadow_valid <= 1'b0;
      reload <= 1'b1;
    end else begin
      ack <= cfg_running & (shadow_load | stale_request | (ack & request_synced));
      settle_first <= 1'b1;
      settle <= settle_first;
      if (settle & ~busy_synced) begin
        idle_seen <= 1'b1;
      end
      shadow_load <= shadow_load_next;
      shadow_gate_enable <= shadow_load_next;
      if (shadow_load) begin
        shadow_valid <= 1'b1;
        reload <= 1'b0;
      end
    end
  end

  dtf_clock_gate u_shadow_gate (
    .clk         (clk_trig),
    .enable      (shadow_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always @(posedge shadow_clk) begin
    if (shadow_load) begin
      shadow <= snapshot;
    end
  end

  assign shadow_word0 = {shadow[123:64], 4'd0};
  assign shadow_word1 = shadow[63:0];

endmodule
