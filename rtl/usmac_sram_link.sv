// Link RAM macro, 512 words of 32 bits of which 28 are used, port A reads and port B writes.
// The clock gate takes an enable of its own that covers both requests.
module usmac_sram_link (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        clock_enable,
  input  logic        read_request,
  input  logic [8:0]  read_address,
  output logic [27:0] read_data,
  input  logic        write_request,
  input  logic [8:0]  write_address,
  input  logic [27:0] write_data,
  input  logic [27:0] bit_mask
);

  logic        macro_clk;
  logic        read_enable;
  logic        write_enable;
  logic [31:0] macro_data;
  logic [31:0] unused_write_port_data;

  usmac_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  // Shifting scan chains must never touch the array
  assign read_enable  = read_request & ~test_mode;
  assign write_enable = write_request & ~test_mode;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (read_address),
    .A_DIN       ('0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ('0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (macro_clk),
    .B_MEN       (write_enable),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       ({4'd0, write_data}),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_write_port_data),
    .B_BM        ({4'd0, bit_mask}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  // Capture every cycle. The macro holds its output between reads, and an
  // enable would put a mux on its slow clock-to-output path.
  always_ff @(posedge clk) begin
    read_data <= macro_data[27:0];
  end

  // The macro has no collision logic, so a read of the word being written
  // returns undefined data on silicon while the model returns the old word.
  always @(posedge clk) begin
    if (!test_mode) begin
      same_address_access : assert (!(read_request && write_request && read_address == write_address));
    end
  end

  // The gate's enable comes from the link manager's registers and must cover every request.
  always @(posedge clk) begin
    if (!test_mode) begin
      request_without_clock : assert (clock_enable || !(read_request || write_request));
    end
  end

endmodule
