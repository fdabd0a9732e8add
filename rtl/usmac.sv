// Dervio-USMAC, bonded upstream transmit MAC
module usmac
  import usmac_pkg::*;
(
  input  logic clk,
  input  logic cfg_clk,
  input  logic rst_n,
  input  logic cfg_rst_n,

  input  logic [63:0] host_tdata,
  input  logic [7:0] host_tkeep,
  input  logic [5:0] host_tuser,
  input  logic host_tlast,
  input  logic host_tvalid,
  output logic host_tready,

  input  logic [47:0] grant_data,
  input  logic grant_valid,
  output logic grant_ready,

  input  logic [31:0] timebase,

  output logic [31:0] burst0_data,
  output logic [3:0] burst0_keep,
  output logic burst0_last,
  output logic burst0_valid,
  input  logic burst0_ready,

  output logic [31:0] burst1_data,
  output logic [3:0] burst1_keep,
  output logic burst1_last,
  output logic burst1_valid,
  input  logic burst1_ready,

  output logic [31:0] burst2_data,
  output logic [3:0] burst2_keep,
  output logic burst2_last,
  output logic burst2_valid,
  input  logic burst2_ready,

  output logic [31:0] burst3_data,
  output logic [3:0] burst3_keep,
  output logic burst3_last,
  output logic burst3_valid,
  input  logic burst3_ready,

  input  logic [11:0] axil_awaddr,
  input  logic axil_awvalid,
  output logic axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0] axil_wstrb,
  input  logic axil_wvalid,
  output logic axil_wready,
  output logic [1:0] axil_bresp,
  output logic axil_bvalid,
  input  logic axil_bready,
  input  logic [11:0] axil_araddr,
  input  logic axil_arvalid,
  output logic axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0] axil_rresp,
  output logic axil_rvalid,
  input  logic axil_rready,

  input  logic scan_en,
  input  logic test_mode,
  // Scan insertion connects the chains to these ports
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  assign scan_out = '0;

  // Resets
  logic core_rst_n;
  logic register_rst_n;

  usmac_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  usmac_reset_sync u_register_reset_sync (
    .clk(cfg_clk),
    .rst_n_in(cfg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(register_rst_n)
  );

  // Register file
  logic [15:0] lead_value;
  logic [3:0][31:0] profile_value;
  logic [4:0] copy_strobe;
  logic core_ready;
  logic [9:0] free_cells;
  logic [31:0] timebase_sample;
  logic [31:0] frames_in;
  logic [31:0] frames_dropped;
  logic [3:0][31:0] dispatched_count;
  logic [3:0][31:0] late_count;
  logic [3:0][31:0] short_count;
  logic [3:0][31:0] oversize_count;

  usmac_regs u_regs (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(register_rst_n),
    .axil_awaddr(axil_awaddr),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_araddr(axil_araddr),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .lead_value(lead_value),
    .profile_value(profile_value),
    .copy_strobe(copy_strobe),
    .core_ready(core_ready),
    .free_cells(free_cells),
    .timebase_sample(timebase_sample),
    .frames_in(frames_in),
    .frames_dropped(frames_dropped),
    .dispatched_count(dispatched_count),
    .late_count(late_count),
    .short_count(short_count),
    .oversize_count(oversize_count)
  );

  // Grants
  logic [3:0] head_valid;
  logic [3:0][45:0] head_grant;
  logic [3:0] head_pop;
  logic [3:0] builder_idle;
  logic [3:0] dispatch_valid;
  logic [3:0] dispatch_seen;
  logic [3:0][5:0] slot_flow;
  logic [3:0][5:0] dispatch_flow;
  logic [3:0] dispatch_header;
  logic [3:0][15:0] dispatch_room;
  logic [3:0] dispatch_late;
  logic [3:0] dispatch_short;
  logic [3:0] dispatch_oversize;
  logic [15:0] lead;
  logic [3:0] channel_enable;
  logic [3:0][13:0] max_burst;
  logic [3:0][7:0] pad_byte;
  logic copies_loaded;
  logic link_init_done;
  logic flow_init_done;

  assign core_ready = link_init_done && flow_init_done && copies_loaded;

  usmac_grant_intake u_grant_intake (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .grant_data(grant_data),
    .grant_valid(grant_valid),
    .grant_ready(grant_ready),
    .core_ready(core_ready),
    .head_valid(head_valid),
    .head_grant(head_grant),
    .head_pop(head_pop)
  );

  usmac_grant_sched u_grant_sched (
    .clk(clk),
    .rst_n(core_rst_n),
    .cfg_rst_n_pin(cfg_rst_n),
    .test_mode(test_mode),
    .timebase(timebase),
    .timebase_sample(timebase_sample),
    .head_valid(head_valid),
    .head_pop(head_pop),
    .dispatch_seen(dispatch_seen),
    .dispatch_late(dispatch_late),
    .dispatch_short(dispatch_short),
    .dispatch_oversize(dispatch_oversize),
    .lead_value(lead_value),
    .profile_value(profile_value),
    .copy_strobe(copy_strobe),
    .copies_loaded(copies_loaded),
    .lead(lead),
    .channel_enable(channel_enable),
    .max_burst(max_burst),
    .pad_byte(pad_byte),
    .dispatched_count(dispatched_count),
    .late_count(late_count),
    .short_count(short_count),
    .oversize_count(oversize_count)
  );

  // Builder side of the queue core
  logic [3:0] claim_valid;
  logic [3:0][15:0] claim_room;
  logic [3:0] claim_resp_valid;
  logic [15:0] claim_resp_bytes;
  cell_t claim_resp_cell;
  logic [5:0] claim_resp_offset;
  logic claim_resp_sof;
  logic [10:0] claim_resp_left;
  logic [12:0] claim_resp_seq;
  logic [14:0] claim_resp_depth;
  logic [3:0] walk_busy;
  logic [3:0] desc_valid;
  logic [3:0] desc_ready;
  logic [3:0][CELL_BITS-1:0] desc_cell;
  logic [3:0] desc_resp_valid;
  logic [3:0][31:0] desc_resp_data;
  logic [3:0] read_valid;
  logic [3:0] read_ready;
  logic [3:0][CELL_BITS-1:0] read_cell;
  logic [3:0][BANK_BITS-1:0] read_word;
  logic [3:0] read_resp_valid;
  logic [3:0][63:0] read_resp_data;
  logic [3:0] free_valid;
  logic [3:0] free_ready;
  logic [3:0][CELL_BITS-1:0] free_cell;
  logic [3:0] end_cell_valid;
  logic [3:0][CELL_BITS-1:0] end_cell;
  logic [3:0][31:0] burst_data;
  logic [3:0][3:0] burst_keep;
  logic [3:0] burst_last;
  logic [3:0] burst_valid;
  logic [3:0] burst_ready;

  // Builders, with their segment activity status left open
  /* verilator lint_off PINCONNECTEMPTY */
  usmac_builder #(.CHANNEL(0)) u_builder0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .timebase(timebase[23:0]),
    .next_load(head_pop[0]),
    .next_grant(head_grant[0]),
    .lead(lead),
    .enable(channel_enable[0]),
    .max_burst(max_burst[0]),
    .pad_byte(pad_byte[0]),
    .slot_flow(slot_flow[0]),
    .dispatch_valid(dispatch_valid[0]),
    .dispatch_flow(dispatch_flow[0]),
    .dispatch_header(dispatch_header[0]),
    .dispatch_room(dispatch_room[0]),
    .dispatch_late(dispatch_late[0]),
    .dispatch_short(dispatch_short[0]),
    .dispatch_oversize(dispatch_oversize[0]),
    .idle(builder_idle[0]),
    .claim_valid(claim_valid[0]),
    .claim_room(claim_room[0]),
    .claim_resp_valid(claim_resp_valid[0]),
    .claim_resp_bytes(claim_resp_bytes),
    .claim_resp_cell(claim_resp_cell),
    .claim_resp_offset(claim_resp_offset),
    .claim_resp_sof(claim_resp_sof),
    .claim_resp_left(claim_resp_left),
    .claim_resp_seq(claim_resp_seq),
    .claim_resp_depth(claim_resp_depth),
    .walk_busy(walk_busy[0]),
    .desc_valid(desc_valid[0]),
    .desc_ready(desc_ready[0]),
    .desc_cell(desc_cell[0]),
    .desc_resp_valid(desc_resp_valid[0]),
    .desc_resp_data(desc_resp_data[0]),
    .read_valid(read_valid[0]),
    .read_ready(read_ready[0]),
    .read_cell(read_cell[0]),
    .read_word(read_word[0]),
    .read_resp_valid(read_resp_valid[0]),
    .read_resp_data(read_resp_data[0]),
    .free_valid(free_valid[0]),
    .free_ready(free_ready[0]),
    .free_cell(free_cell[0]),
    .end_cell_valid(end_cell_valid[0]),
    .end_cell(end_cell[0]),
    .burst_data(burst_data[0]),
    .burst_keep(burst_keep[0]),
    .burst_last(burst_last[0]),
    .burst_valid(burst_valid[0]),
    .burst_ready(burst_ready[0]),
    .seg_active()
  );

  usmac_builder #(.CHANNEL(1)) u_builder1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .timebase(timebase[23:0]),
    .next_load(head_pop[1]),
    .next_grant(head_grant[1]),
    .lead(lead),
    .enable(channel_enable[1]),
    .max_burst(max_burst[1]),
    .pad_byte(pad_byte[1]),
    .slot_flow(slot_flow[1]),
    .dispatch_valid(dispatch_valid[1]),
    .dispatch_flow(dispatch_flow[1]),
    .dispatch_header(dispatch_header[1]),
    .dispatch_room(dispatch_room[1]),
    .dispatch_late(dispatch_late[1]),
    .dispatch_short(dispatch_short[1]),
    .dispatch_oversize(dispatch_oversize[1]),
    .idle(builder_idle[1]),
    .claim_valid(claim_valid[1]),
    .claim_room(claim_room[1]),
    .claim_resp_valid(claim_resp_valid[1]),
    .claim_resp_bytes(claim_resp_bytes),
    .claim_resp_cell(claim_resp_cell),
    .claim_resp_offset(claim_resp_offset),
    .claim_resp_sof(claim_resp_sof),
    .claim_resp_left(claim_resp_left),
    .claim_resp_seq(claim_resp_seq),
    .claim_resp_depth(claim_resp_depth),
    .walk_busy(walk_busy[1]),
    .desc_valid(desc_valid[1]),
    .desc_ready(desc_ready[1]),
    .desc_cell(desc_cell[1]),
    .desc_resp_valid(desc_resp_valid[1]),
    .desc_resp_data(desc_resp_data[1]),
    .read_valid(read_valid[1]),
    .read_ready(read_ready[1]),
    .read_cell(read_cell[1]),
    .read_word(read_word[1]),
    .read_resp_valid(read_resp_valid[1]),
    .read_resp_data(read_resp_data[1]),
    .free_valid(free_valid[1]),
    .free_ready(free_ready[1]),
    .free_cell(free_cell[1]),
    .end_cell_valid(end_cell_valid[1]),
    .end_cell(end_cell[1]),
    .burst_data(burst_data[1]),
    .burst_keep(burst_keep[1]),
    .burst_last(burst_last[1]),
    .burst_valid(burst_valid[1]),
    .burst_ready(burst_ready[1]),
    .seg_active()
  );

  usmac_builder #(.CHANNEL(2)) u_builder2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .timebase(timebase[23:0]),
    .next_load(head_pop[2]),
    .next_grant(head_grant[2]),
    .lead(lead),
    .enable(channel_enable[2]),
    .max_burst(max_burst[2]),
    .pad_byte(pad_byte[2]),
    .slot_flow(slot_flow[2]),
    .dispatch_valid(dispatch_valid[2]),
    .dispatch_flow(dispatch_flow[2]),
    .dispatch_header(dispatch_header[2]),
    .dispatch_room(dispatch_room[2]),
    .dispatch_late(dispatch_late[2]),
    .dispatch_short(dispatch_short[2]),
    .dispatch_oversize(dispatch_oversize[2]),
    .idle(builder_idle[2]),
    .claim_valid(claim_valid[2]),
    .claim_room(claim_room[2]),
    .claim_resp_valid(claim_resp_valid[2]),
    .claim_resp_bytes(claim_resp_bytes),
    .claim_resp_cell(claim_resp_cell),
    .claim_resp_offset(claim_resp_offset),
    .claim_resp_sof(claim_resp_sof),
    .claim_resp_left(claim_resp_left),
    .claim_resp_seq(claim_resp_seq),
    .claim_resp_depth(claim_resp_depth),
    .walk_busy(walk_busy[2]),
    .desc_valid(desc_valid[2]),
    .desc_ready(desc_ready[2]),
    .desc_cell(desc_cell[2]),
    .desc_resp_valid(desc_resp_valid[2]),
    .desc_resp_data(desc_resp_data[2]),
    .read_valid(read_valid[2]),
    .read_ready(read_ready[2]),
    .read_cell(read_cell[2]),
    .read_word(read_word[2]),
    .read_resp_valid(read_resp_valid[2]),
    .read_resp_data(read_resp_data[2]),
    .free_valid(free_valid[2]),
    .free_ready(free_ready[2]),
    .free_cell(free_cell[2]),
    .end_cell_valid(end_cell_valid[2]),
    .end_cell(end_cell[2]),
    .burst_data(burst_data[2]),
    .burst_keep(burst_keep[2]),
    .burst_last(burst_last[2]),
    .burst_valid(burst_valid[2]),
    .burst_ready(burst_ready[2]),
    .seg_active()
  );

  usmac_builder #(.CHANNEL(3)) u_builder3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .timebase(timebase[23:0]),
    .next_load(head_pop[3]),
    .next_grant(head_grant[3]),
    .lead(lead),
    .enable(channel_enable[3]),
    .max_burst(max_burst[3]),
    .pad_byte(pad_byte[3]),
    .slot_flow(slot_flow[3]),
    .dispatch_valid(dispatch_valid[3]),
    .dispatch_flow(dispatch_flow[3]),
    .dispatch_header(dispatch_header[3]),
    .dispatch_room(dispatch_room[3]),
    .dispatch_late(dispatch_late[3]),
    .dispatch_short(dispatch_short[3]),
    .dispatch_oversize(dispatch_oversize[3]),
    .idle(builder_idle[3]),
    .claim_valid(claim_valid[3]),
    .claim_room(claim_room[3]),
    .claim_resp_valid(claim_resp_valid[3]),
    .claim_resp_bytes(claim_resp_bytes),
    .claim_resp_cell(claim_resp_cell),
    .claim_resp_offset(claim_resp_offset),
    .claim_resp_sof(claim_resp_sof),
    .claim_resp_left(claim_resp_left),
    .claim_resp_seq(claim_resp_seq),
    .claim_resp_depth(claim_resp_depth),
    .walk_busy(walk_busy[3]),
    .desc_valid(desc_valid[3]),
    .desc_ready(desc_ready[3]),
    .desc_cell(desc_cell[3]),
    .desc_resp_valid(desc_resp_valid[3]),
    .desc_resp_data(desc_resp_data[3]),
    .read_valid(read_valid[3]),
    .read_ready(read_ready[3]),
    .read_cell(read_cell[3]),
    .read_word(read_word[3]),
    .read_resp_valid(read_resp_valid[3]),
    .read_resp_data(read_resp_data[3]),
    .free_valid(free_valid[3]),
    .free_ready(free_ready[3]),
    .free_cell(free_cell[3]),
    .end_cell_valid(end_cell_valid[3]),
    .end_cell(end_cell[3]),
    .burst_data(burst_data[3]),
    .burst_keep(burst_keep[3]),
    .burst_last(burst_last[3]),
    .burst_valid(burst_valid[3]),
    .burst_ready(burst_ready[3]),
    .seg_active()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // Burst ports
  assign burst0_data = burst_data[0];
  assign burst0_keep = burst_keep[0];
  assign burst0_last = burst_last[0];
  assign burst0_valid = burst_valid[0];
  assign burst_ready[0] = burst0_ready;

  assign burst1_data = burst_data[1];
  assign burst1_keep = burst_keep[1];
  assign burst1_last = burst_last[1];
  assign burst1_valid = burst_valid[1];
  assign burst_ready[1] = burst1_ready;

  assign burst2_data = burst_data[2];
  assign burst2_keep = burst_keep[2];
  assign burst2_last = burst_last[2];
  assign burst2_valid = burst_valid[2];
  assign burst_ready[2] = burst2_ready;

  assign burst3_data = burst_data[3];
  assign burst3_keep = burst_keep[3];
  assign burst3_last = burst_last[3];
  assign burst3_valid = burst_valid[3];
  assign burst_ready[3] = burst3_ready;

  // Ingress
  logic alloc_valid;
  cell_t alloc_cell;
  logic alloc_take;
  logic link_valid;
  logic link_ready;
  logic link_release;
  cell_t link_cell;
  logic [31:0] link_data;
  logic append_valid;
  logic append_ready;
  flow_t append_flow;
  cell_t append_first;
  cell_t append_last;
  logic [10:0] append_length;
  logic write_valid;
  logic [BANK_BITS-1:0] write_bank;
  logic [BANKS/2-1:0] write_pair;
  cell_t write_cell;
  logic [63:0] write_data;

  usmac_ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .core_ready(core_ready),
    .host_tdata(host_tdata),
    .host_tkeep(host_tkeep),
    .host_tuser(host_tuser),
    .host_tlast(host_tlast),
    .host_tvalid(host_tvalid),
    .host_tready(host_tready),
    .alloc_valid(alloc_valid),
    .alloc_cell(alloc_cell),
    .alloc_take(alloc_take),
    .link_valid(link_valid),
    .link_ready(link_ready),
    .link_release(link_release),
    .link_cell(link_cell),
    .link_data(link_data),
    .append_valid(append_valid),
    .append_ready(append_ready),
    .append_flow(append_flow),
    .append_first(append_first),
    .append_last(append_last),
    .append_length(append_length),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_pair(write_pair),
    .write_cell(write_cell),
    .write_data(write_data),
    .frames_in(frames_in),
    .frames_dropped(frames_dropped)
  );

  // Buffer banks
  usmac_xbar u_xbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_pair(write_pair),
    .write_cell(write_cell),
    .write_data(write_data),
    .read_valid(read_valid),
    .read_cell(read_cell),
    .read_word(read_word),
    .read_ready(read_ready),
    .read_resp_valid(read_resp_valid),
    .read_resp_data(read_resp_data)
  );

  // Flow and link management
  logic frame_link_valid;
  cell_t frame_link_tail;
  cell_t frame_link_next;
  logic walk_start_valid;
  logic [CHANNEL_BITS-1:0] walk_start_channel;
  flow_t walk_start_flow;
  cell_t walk_start_cell;
  logic [5:0] walk_start_offset;
  logic walk_start_sof;
  logic [10:0] walk_start_left;
  logic [15:0] walk_start_bytes;
  logic head_write_valid;
  logic head_write_ready;
  flow_t head_write_flow;
  cell_t head_write_cell;
  logic [5:0] head_write_offset;
  logic head_write_sof;
  logic [10:0] head_write_left;

  usmac_flow_mgr u_flow_mgr (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .init_done(flow_init_done),
    .slot_flow(slot_flow),
    .dispatch_valid(dispatch_valid),
    .dispatch_flow(dispatch_flow),
    .dispatch_header(dispatch_header),
    .dispatch_room(dispatch_room),
    .dispatch_seen(dispatch_seen),
    .append_valid(append_valid),
    .append_ready(append_ready),
    .append_flow(append_flow),
    .append_first(append_first),
    .append_last(append_last),
    .append_length(append_length),
    .claim_valid(claim_valid),
    .claim_room(claim_room),
    .claim_resp_valid(claim_resp_valid),
    .claim_resp_bytes(claim_resp_bytes),
    .claim_resp_cell(claim_resp_cell),
    .claim_resp_offset(claim_resp_offset),
    .claim_resp_sof(claim_resp_sof),
    .claim_resp_left(claim_resp_left),
    .claim_resp_seq(claim_resp_seq),
    .claim_resp_depth(claim_resp_depth),
    .walk_busy(walk_busy),
    .frame_link_valid(frame_link_valid),
    .frame_link_tail(frame_link_tail),
    .frame_link_next(frame_link_next),
    .walk_start_valid(walk_start_valid),
    .walk_start_channel(walk_start_channel),
    .walk_start_flow(walk_start_flow),
    .walk_start_cell(walk_start_cell),
    .walk_start_offset(walk_start_offset),
    .walk_start_sof(walk_start_sof),
    .walk_start_left(walk_start_left),
    .walk_start_bytes(walk_start_bytes),
    .head_write_valid(head_write_valid),
    .head_write_ready(head_write_ready),
    .head_write_flow(head_write_flow),
    .head_write_cell(head_write_cell),
    .head_write_offset(head_write_offset),
    .head_write_sof(head_write_sof),
    .head_write_left(head_write_left)
  );

  usmac_link_mgr u_link_mgr (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .init_done(link_init_done),
    .free_cells(free_cells),
    .alloc_valid(alloc_valid),
    .alloc_cell(alloc_cell),
    .alloc_take(alloc_take),
    .link_valid(link_valid),
    .link_ready(link_ready),
    .link_release(link_release),
    .link_cell(link_cell),
    .link_data(link_data),
    .frame_link_valid(frame_link_valid),
    .frame_link_tail(frame_link_tail),
    .frame_link_next(frame_link_next),
    .walk_start_valid(walk_start_valid),
    .walk_start_channel(walk_start_channel),
    .walk_start_flow(walk_start_flow),
    .walk_start_cell(walk_start_cell),
    .walk_start_offset(walk_start_offset),
    .walk_start_sof(walk_start_sof),
    .walk_start_left(walk_start_left),
    .walk_start_bytes(walk_start_bytes),
    .head_write_valid(head_write_valid),
    .head_write_ready(head_write_ready),
    .head_write_flow(head_write_flow),
    .head_write_cell(head_write_cell),
    .head_write_offset(head_write_offset),
    .head_write_sof(head_write_sof),
    .head_write_left(head_write_left),
    .walk_busy(walk_busy),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_cell(desc_cell),
    .desc_resp_valid(desc_resp_valid),
    .desc_resp_data(desc_resp_data),
    .free_valid(free_valid),
    .free_ready(free_ready),
    .free_cell(free_cell),
    .end_cell_valid(end_cell_valid),
    .end_cell(end_cell),
    .builder_idle(builder_idle)
  );

endmodule
