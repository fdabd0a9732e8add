// Bank crossbar between the ingress, the eight buffer banks and the builders. Each bank
// has its own arbiter, in which an ingress write always wins and the builders share the
// rest in round robin. Requests and write data are registered before they travel to the
// banks, and read data is captured at the bank and registered again before the builders,
// so a read returns exactly BANK_READ_LATENCY cycles after it is accepted.
module usmac_xbar
  import usmac_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,

  input  logic write_valid,
  input  logic [BANK_BITS-1:0] write_bank,
  input  logic [BANKS/2-1:0] write_pair,
  input  cell_t write_cell,
  input  logic [63:0] write_data,

  input  logic [CHANNELS-1:0] read_valid,
  input  logic [CHANNELS-1:0][CELL_BITS-1:0] read_cell,
  input  logic [CHANNELS-1:0][BANK_BITS-1:0] read_word,
  output logic [CHANNELS-1:0] read_ready,
  output logic [CHANNELS-1:0] read_resp_valid,
  output logic [CHANNELS-1:0][63:0] read_resp_data
);

  // Per-bank arbitration
  logic [BANKS-1:0] ingress_hit;
  logic [BANKS-1:0][CHANNELS-1:0] builder_hit;
  logic [BANKS-1:0][CHANNELS-1:0] builder_grant;
  logic [BANKS-1:0][CHANNEL_BITS-1:0] last_grant;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      ingress_hit[bank] = write_valid && (write_bank == BANK_BITS'(bank));
      for (int channel = 0; channel < CHANNELS; channel++) begin
        builder_hit[bank][channel] = read_valid[channel] && (read_word[channel] == BANK_BITS'(bank));
      end
      builder_grant[bank] = ingress_hit[bank] ? '0 : round_robin(builder_hit[bank], last_grant[bank]);
    end
  end

  always_comb begin
    read_ready = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      read_ready = read_ready | builder_grant[bank];
    end
  end

  // Bank request registers
  logic [BANKS-1:0] bank_request;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0][CELL_BITS-1:0] bank_address;

  // Read owner along the bank pipeline, one stage per register
  logic [BANKS-1:0] owner_valid_request;
  logic [BANKS-1:0] owner_valid_macro;
  logic [BANKS-1:0] owner_valid_capture;
  logic [BANKS-1:0][CHANNEL_BITS-1:0] owner_request;
  logic [BANKS-1:0][CHANNEL_BITS-1:0] owner_macro;
  logic [BANKS-1:0][CHANNEL_BITS-1:0] owner_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_request <= '0;
      bank_write <= '0;
      last_grant <= '0;
      owner_valid_request <= '0;
      owner_valid_macro <= '0;
      owner_valid_capture <= '0;
      owner_request <= '0;
      owner_macro <= '0;
      owner_capture <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_request[bank] <= ingress_hit[bank] || (|builder_grant[bank]);
        bank_write[bank] <= ingress_hit[bank];
        owner_valid_request[bank] <= |builder_grant[bank];
        owner_request[bank] <= encode(builder_grant[bank]);
        if (|builder_grant[bank]) last_grant[bank] <= encode(builder_grant[bank]);
      end
      owner_valid_macro <= owner_valid_request;
      owner_macro <= owner_request;
      owner_valid_capture <= owner_valid_macro;
      owner_capture <= owner_macro;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (ingress_hit[bank]) begin
        bank_address[bank] <= write_cell;
      end else if (|builder_grant[bank]) begin
        bank_address[bank] <= read_cell[encode(builder_grant[bank])];
      end
    end
  end

  // Write data, one register for each pair of banks
  // The two banks of a pair face one pin channel, so each copy drives two neighbouring
  // macros instead of eight on both edges of the die. A copy loads only for its own pair,
  // on the ingress's registered pair strobe (write_valid with write_bank[2:1] equal to the pair).
  localparam int PAIRS = BANKS / 2;

  logic [PAIRS-1:0][63:0] pair_write_data;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (write_pair[pair]) begin
        pair_write_data[pair] <= write_data;
      end
    end
  end

  // Banks
  logic [BANKS-1:0][63:0] bank_read_data;

  usmac_sram_bank u_bank0 (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .request(bank_request[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(pair_write_data[0]),
    .bit_mask('1),
    .read_data(bank_read_data[0])
  );

  usmac_sram_bank u_bank1 (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .request(bank_request[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(pair_write_data[0]),
    .bit_mask('1),
    .read_data(bank_read_data[1])
  );

  usmac_sram_bank u_bank2 (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .request(bank_request[2]),
    .write(bank_write[2]),
    .address(bank_address[2]),
    .write_data(pair_write_data[1]),
    .bit_mask('1),
    .read_data(bank_read_data[2])
  );

  usmac_sram_bank u_bank3 (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .request(bank_request[3]),
    .write(bank_write[3]),
    .address(bank_address[3]),
    .write_data(pair_write_data[1]),
    .bit_mask('1),
    .read_data(bank_read_data[3])
  );

  usmac_sram_bank u_bank4 (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .request(bank_request[4]),
    .write(bank_write[4]),
    .address(bank_address[4]),
    .write_data(pair_write_data[2]),
    .bit_mask('1),
    .read_data(bank_read_data[4])
  );

  usmac_sram_bank u_bank5 (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .request(bank_request[5]),
    .write(bank_write[5]),
    .address(bank_address[5]),
    .write_data(pair_write_data[2]),
    .bit_mask('1),
    .read_data(bank_read_data[5])
  );

  usmac_sram_bank u_bank6 (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .request(bank_request[6]),
    .write(bank_write[6]),
    .address(bank_address[6]),
    .write_data(pair_write_data[3]),
    .bit_mask('1),
    .read_data(bank_read_data[6])
  );

  usmac_sram_bank u_bank7 (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .request(bank_request[7]),
    .write(bank_write[7]),
    .address(bank_address[7]),
    .write_data(pair_write_data[3]),
    .bit_mask('1),
    .read_data(bank_read_data[7])
  );

  // Return registers
  logic [CHANNELS-1:0] return_valid;
  logic [CHANNELS-1:0][63:0] return_data;

  always_comb begin
    return_valid = '0;
    return_data = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (owner_valid_capture[bank] && (owner_capture[bank] == CHANNEL_BITS'(channel))) begin
          return_valid[channel] = 1'b1;
          return_data[channel] = return_data[channel] | bank_read_data[bank];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_resp_valid <= '0;
    end else begin
      read_resp_valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (return_valid[channel]) read_resp_data[channel] <= return_data[channel];
    end
  end

endmodule
