// Result SRAM wrapper

module dtf_sram_128x64 (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        write_request,
  input  wire [6:0]  write_address,
  input  wire [63:0] write_data,
  input  wire        read_request,
  input  wire [6:0]  read_address,
  output wire        read_grant,
  output reg         read_valid,
  output reg  [63:0] read_data
);

  reg        gate_enable;
  reg        chip_enable;
  reg        write_enable;
  reg [6:0]  address;
  reg [63:0] macro_write_data;
  reg        read_pending;
  wire       macro_clk;
  wire [63:0] macro_read_data;

  // Writes win over reads
  assign read_grant = read_request & ~write_request;

  // Register the access at the macro pins
  always @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
      chip_enable <= 1'b0;
      write_enable <= 1'b0;
      read_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      gate_enable <= read_request | write_request;
      chip_enable <= read_request | write_request;
      write_enable <= write_request;
      read_pending <= chip_enable & ~write_enable;
      read_valid <= read_pending;
    end
  end

  always @(posedge clk) begin
    if (write_request) begin
      address <= write_address;
    end else if (read_request) begin
      address <= read_address;
    end
  end

  always @(posedge clk) begin
    if (write_request) begin
      macro_write_data <= write_data;
    end
  end

  // Capture read data right at the macro
  always @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_read_data;
    end
  end

  dtf_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .rd_out  (macro_read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (macro_write_data),
    .clk     (macro_clk),
    .ce_in   (chip_enable)
  );

endmodule
