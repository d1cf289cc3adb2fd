// Configuration register port

module dtf_cfg_port #(
  parameter N_ENGINES = 1
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        cfg_req,
  input  wire        cfg_we,
  input  wire [5:0]  cfg_addr,
  input  wire [31:0] cfg_wdata,
  output wire        cfg_ack,
  output reg  [31:0] cfg_rdata,
  output wire [63:0] config_word0,
  output wire [63:0] config_word1,
  output reg         config_written
);

  localparam [31:0] ID_VALUE = 32'h44544600 + N_ENGINES;

  localparam ADDRESS_ID       = 6'h00;
  localparam ADDRESS_CURV_MAX = 6'h01;
  localparam ADDRESS_Z0_MAX   = 6'h02;
  localparam ADDRESS_QUAL_MIN = 6'h03;
  localparam ADDRESS_DZ_MAX   = 6'h04;
  localparam ADDRESS_R_REF    = 6'h05;
  localparam ADDRESS_M_LO     = 6'h06;
  localparam ADDRESS_M_HI     = 6'h07;
  localparam ADDRESS_R_LO     = 6'h08;
  localparam ADDRESS_R_HI     = 6'h09;

  reg         request;
  reg         write;
  reg  [5:0]  address;
  reg  [15:0] write_data;
  reg         ack;
  reg         gate_enable;
  reg  [15:0] curv_max;
  reg  [11:0] z0_max;
  reg  [3:0]  qual_min;
  reg  [12:0] dz_max;
  reg  [14:0] r_ref;
  reg  [15:0] m_lo;
  reg  [15:0] m_hi;
  reg  [15:0] r_lo;
  reg  [15:0] r_hi;
  reg  [31:0] read_value;
  wire        register_clk;
  wire        access;
  wire        known_register;

  assign cfg_ack = ack & rst_n;
  assign access = request & ~ack;
  assign known_register = (address >= ADDRESS_CURV_MAX) & (address <= ADDRESS_R_HI);

  // Pin registers and handshake
  always @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      ack <= 1'b0;
      gate_enable <= 1'b1;
      config_written <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      request <= cfg_req;
      ack <= request;
      gate_enable <= cfg_req;
      config_written <= access & write & known_register;
      if (access) begin
        cfg_rdata <= read_value;
      end
    end
  end

  always @(posedge clk) begin
    if (cfg_req) begin
      write <= cfg_we;
      address <= cfg_addr;
      write_data <= cfg_wdata[15:0];
    end
  end

  // Read multiplexer
  always @(*) begin
    case (address)
      ADDRESS_ID:       read_value = ID_VALUE;
      ADDRESS_CURV_MAX: read_value = {16'd0, curv_max};
      ADDRESS_Z0_MAX:   read_value = {20'd0, z0_max};
      ADDRESS_QUAL_MIN: read_value = {28'd0, qual_min};
      ADDRESS_DZ_MAX:   read_value = {19'd0, dz_max};
      ADDRESS_R_REF:    read_value = {17'd0, r_ref};
      ADDRESS_M_LO:     read_value = {16'd0, m_lo};
      ADDRESS_M_HI:     read_value = {16'd0, m_hi};
      ADDRESS_R_LO:     read_value = {16'd0, r_lo};
      ADDRESS_R_HI:     read_value = {16'd0, r_hi};
      default:          read_value = 32'd0;
    endcase
  end

  dtf_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  // Configuration registers
  always @(posedge register_clk) begin
    if (!rst_n) begin
      curv_max <= 16'hffff;
      z0_max <= 12'hfff;
      qual_min <= 4'h0;
      dz_max <= 13'h1fff;
      r_ref <= 15'h0400;
      m_lo <= 16'h0000;
      m_hi <= 16'hffff;
      r_lo <= 16'h0000;
      r_hi <= 16'hffff;
    end else if (access & write) begin
      case (address)
        ADDRESS_CURV_MAX: curv_max <= write_data[15:0];
        ADDRESS_Z0_MAX:   z0_max <= write_data[11:0];
        ADDRESS_QUAL_MIN: qual_min <= write_data[3:0];
        ADDRESS_DZ_MAX:   dz_max <= write_data[12:0];
        ADDRESS_R_REF:    r_ref <= write_data[14:0];
        ADDRESS_M_LO:     m_lo <= write_data[15:0];
        ADDRESS_M_HI:     m_hi <= write_data[15:0];
        ADDRESS_R_LO:     r_lo <= write_data[15:0];
        ADDRESS_R_HI:     r_hi <= write_data[15:0];
        default:          ;
      endcase
    end
  end

  // Configuration words as the distribution bus carries them
  assign config_word0 = {curv_max, z0_max, qual_min, dz_max, r_ref, 4'd0};
  assign config_word1 = {m_lo, m_hi, r_lo, r_hi};

endmodule
