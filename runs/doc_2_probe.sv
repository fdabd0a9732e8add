// Probe of burst port pauses under bank, link RAM port A and continuation timing
`timescale 1ns/1ps

module doc_2_probe;
  localparam int CHANNELS = 4;
  localparam int TICK_CYCLES = 12;
  localparam int LEAD = 16;
  localparam int BACKGROUND_FLOW = 63;

  // Clocks
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  longint cycle = 0;

  always begin
    #4.069;
    clk = 1'b1;
    cfg_clk = ~cfg_clk;
    #4.069;
    clk = 1'b0;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Ports
  logic rst_n;
  logic [63:0] host_tdata;
  logic [7:0] host_tkeep;
  logic [5:0] host_tuser;
  logic host_tlast;
  logic host_tvalid;
  logic host_tready;
  logic [47:0] grant_data;
  logic grant_valid;
  logic grant_ready;
  logic [31:0] timebase;
  logic [31:0] burst_data [CHANNELS];
  logic [3:0] burst_keep [CHANNELS];
  logic burst_last [CHANNELS];
  logic burst_valid [CHANNELS];
  logic burst_ready [CHANNELS];
  logic axil_awready;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic [15:0] scan_out;

  usmac dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(rst_n),
    .host_tdata(host_tdata),
    .host_tkeep(host_tkeep),
    .host_tuser(host_tuser),
    .host_tlast(host_tlast),
    .host_tvalid(host_tvalid),
    .host_tready(host_tready),
    .grant_data(grant_data),
    .grant_valid(grant_valid),
    .grant_ready(grant_ready),
    .timebase(timebase),
    .burst0_data(burst_data[0]),
    .burst0_keep(burst_keep[0]),
    .burst0_last(burst_last[0]),
    .burst0_valid(burst_valid[0]),
    .burst0_ready(burst_ready[0]),
    .burst1_data(burst_data[1]),
    .burst1_keep(burst_keep[1]),
    .burst1_last(burst_last[1]),
    .burst1_valid(burst_valid[1]),
    .burst1_ready(burst_ready[1]),
    .burst2_data(burst_data[2]),
    .burst2_keep(burst_keep[2]),
    .burst2_last(burst_last[2]),
    .burst2_valid(burst_valid[2]),
    .burst2_ready(burst_ready[2]),
    .burst3_data(burst_data[3]),
    .burst3_keep(burst_keep[3]),
    .burst3_last(burst_last[3]),
    .burst3_valid(burst_valid[3]),
    .burst3_ready(burst_ready[3]),
    .axil_awaddr('0),
    .axil_awvalid(1'b0),
    .axil_awready(axil_awready),
    .axil_wdata('0),
    .axil_wstrb('0),
    .axil_wvalid(1'b0),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(1'b1),
    .axil_araddr('0),
    .axil_arvalid(1'b0),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(1'b1),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always_comb
    for (int channel = 0; channel < CHANNELS; channel++)
      burst_ready[channel] = 1'b1;

  // Host stream, every frame from its start cycle on at full rate
  typedef struct {
    int flow;
    int length;
    longint start;
  } frame_t;

  frame_t host_queue [$];
  frame_t host_frame;
  bit host_busy = 0;
  int host_beat;
  longint host_hash;
  longint appended [64];

  function automatic void send_frame(int flow, int length, longint start);
    frame_t frame;
    frame.flow = flow;
    frame.length = length;
    frame.start = start;
    host_queue.push_back(frame);
  endfunction

  always @(posedge clk) begin
    if (host_tvalid && host_tready) begin
      host_hash = host_hash * 31 + cycle;
      if (host_tlast)
        host_busy = 0;
      else
        host_beat++;
    end

    if (!host_busy && host_queue.size() && host_queue[0].start <= cycle) begin
      host_frame = host_queue.pop_front();
      host_busy = 1;
      host_beat = 0;
    end

    if (host_busy) begin
      int left;
      int count;
      left = host_frame.length - 8 * host_beat;
      count = left > 8 ? 8 : left;
      host_tvalid <= 1'b1;
      host_tdata <= {2{32'(host_frame.flow * 65536 + host_beat)}};
      host_tkeep <= 8'((9'd1 << count) - 1);
      host_tlast <= left <= 8;
      host_tuser <= 6'(host_frame.flow);
    end else begin
      host_tvalid <= 1'b0;
      host_tlast <= 1'b0;
    end
  end

  // Grant link and timebase
  typedef struct {
    int channel;
    int flow;
    int length;
    logic [23:0] due;
  } grant_t;

  grant_t grant_queue [$];

  function automatic void send_grant(int channel, int flow, int length, logic [23:0] due);
    grant_t grant;
    grant.channel = channel;
    grant.flow = flow;
    grant.length = length;
    grant.due = due;
    grant_queue.push_back(grant);
  endfunction

  always @(posedge clk) begin
    if (grant_valid && grant_ready)
      void'(grant_queue.pop_front());
    if (grant_queue.size()) begin
      grant_valid <= 1'b1;
      grant_data <= {2'(grant_queue[0].channel), 6'(grant_queue[0].flow), grant_queue[0].due + 24'(LEAD),
                     16'(grant_queue[0].length)};
    end else begin
      grant_valid <= 1'b0;
    end
  end

  // The timebase steps every 12 cycles. tick_cycle is the cycle in which a new value is driven.
  int tick_phase = 0;
  longint tick_cycle;

  always @(posedge clk) begin
    if (tick_phase == TICK_CYCLES - 1) begin
      timebase <= timebase + 1;
      tick_phase <= 0;
      tick_cycle <= cycle;
    end else begin
      tick_phase <= tick_phase + 1;
    end
  end

  // Cycle in which timebase value `value` is driven
  function automatic longint cycle_of_tick(logic [31:0] value);
    return tick_cycle + longint'(value - timebase) * TICK_CYCLES;
  endfunction

  // Burst port words of the open segment of each channel
  longint word_cycle [CHANNELS][$];
  int segment_count [CHANNELS];
  longint segment_done [CHANNELS];
  string scenario;
  int trial;

  // Dispatches, claims and descriptor waits of each channel
  longint dispatch_cycle [CHANNELS];
  longint first_claim_bytes [CHANNELS];
  longint continue_request [CHANNELS];
  longint continue_answer [CHANNELS];
  longint continue_bytes [CHANNELS];
  int continue_count [CHANNELS];
  int desc_reads [CHANNELS];
  int first_desc_wait [CHANNELS];
  int desc_wait_now [CHANNELS];
  int wait_walk [CHANNELS];
  int wait_prefetch [CHANNELS];
  int wait_hold [CHANNELS];
  int wait_builder [CHANNELS];
  int read_walk_now [CHANNELS];
  int read_prefetch_now [CHANNELS];
  int worst_read_wait [CHANNELS];
  int worst_read_walk [CHANNELS];
  int worst_read_prefetch [CHANNELS];
  int walk_hold_events [CHANNELS];
  int desc_hold_events [CHANNELS];
  int bank_blocked [CHANNELS];
  int bank_blocked_run [CHANNELS];
  int bank_blocked_worst [CHANNELS];
  longint append_cycle [64];
  longint walk_end [CHANNELS];
  longint idle_rise [CHANNELS];
  logic [CHANNELS-1:0] walk_before;
  logic [CHANNELS-1:0] idle_before;
  longint claimed [64];

  function automatic bit builder_idle(int channel);
    case (channel)
      0: return dut.u_builder0.idle;
      1: return dut.u_builder1.idle;
      2: return dut.u_builder2.idle;
      default: return dut.u_builder3.idle;
    endcase
  endfunction

  function automatic void open_segment(int channel);
    walk_end[channel] = -1;
    idle_rise[channel] = -1;
    desc_reads[channel] = 0;
    first_desc_wait[channel] = 0;
    desc_wait_now[channel] = 0;
    wait_walk[channel] = 0;
    wait_prefetch[channel] = 0;
    wait_hold[channel] = 0;
    wait_builder[channel] = 0;
    read_walk_now[channel] = 0;
    read_prefetch_now[channel] = 0;
    worst_read_wait[channel] = 0;
    worst_read_walk[channel] = 0;
    worst_read_prefetch[channel] = 0;
    walk_hold_events[channel] = 0;
    desc_hold_events[channel] = 0;
    bank_blocked[channel] = 0;
    bank_blocked_run[channel] = 0;
    bank_blocked_worst[channel] = 0;
    continue_count[channel] = 0;
    continue_request[channel] = -1;
    continue_answer[channel] = -1;
    continue_bytes[channel] = -1;
    first_claim_bytes[channel] = -1;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (dut.dispatch_valid[channel]) begin
          dispatch_cycle[channel] = cycle;
          open_segment(channel);
        end

        // Claims, counted per flow
        if (dut.claim_valid[channel]) begin
          continue_count[channel]++;
          if (continue_count[channel] == 1)
            continue_request[channel] = cycle;
        end
        if (dut.claim_resp_valid[channel]) begin
          claimed[dut.dispatch_flow[channel]] += dut.claim_resp_bytes;
          if (first_claim_bytes[channel] < 0)
            first_claim_bytes[channel] = dut.claim_resp_bytes;
          else if (continue_answer[channel] < 0) begin
            continue_answer[channel] = cycle;
            continue_bytes[channel] = dut.claim_resp_bytes;
          end
        end

        // Descriptor read waits on port A, by the request that took the port
        if (dut.desc_valid[channel] && !dut.desc_ready[channel]) begin
          desc_wait_now[channel]++;
          if (dut.u_link_mgr.follow_on || dut.u_link_mgr.walk_side) begin
            wait_walk[channel]++;
            read_walk_now[channel]++;
          end else if (dut.u_link_mgr.prefetch_want) begin
            wait_prefetch[channel]++;
            read_prefetch_now[channel]++;
          end else if (dut.u_link_mgr.desc_pick[channel]) begin
            wait_hold[channel]++;
          end else begin
            wait_builder[channel]++;
          end
        end
        if (dut.desc_valid[channel] && dut.desc_ready[channel]) begin
          if (desc_reads[channel] == 0)
            first_desc_wait[channel] = desc_wait_now[channel];
          desc_reads[channel]++;
          if (desc_wait_now[channel] > worst_read_wait[channel]) begin
            worst_read_wait[channel] = desc_wait_now[channel];
            worst_read_walk[channel] = read_walk_now[channel];
            worst_read_prefetch[channel] = read_prefetch_now[channel];
          end
          desc_wait_now[channel] = 0;
          read_walk_now[channel] = 0;
          read_prefetch_now[channel] = 0;
        end

        // Held reads of the same link RAM word that port B writes
        if (!dut.u_link_mgr.follow_on && dut.u_link_mgr.hold_other && dut.u_link_mgr.desc_pick[channel]
            && !dut.u_link_mgr.walk_side && !dut.u_link_mgr.prefetch_want)
          desc_hold_events[channel]++;
        if (dut.u_link_mgr.follow_on && dut.u_link_mgr.hold_follow && dut.u_link_mgr.data_owner == 2'(channel))
          walk_hold_events[channel]++;
        if (!dut.u_link_mgr.follow_on && dut.u_link_mgr.hold_other && dut.u_link_mgr.walk_side
            && dut.u_link_mgr.walk_pick[channel])
          walk_hold_events[channel]++;

        // Bank reads that an ingress write holds back
        if (dut.read_valid[channel] && !dut.read_ready[channel] && dut.write_valid
            && dut.write_bank == dut.read_word[channel]) begin
          bank_blocked[channel]++;
          bank_blocked_run[channel]++;
          if (bank_blocked_run[channel] > bank_blocked_worst[channel])
            bank_blocked_worst[channel] = bank_blocked_run[channel];
        end else if (dut.read_valid[channel] && dut.read_ready[channel]) begin
          bank_blocked_run[channel] = 0;
        end
      end

      // Walk end and builder idle
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (walk_before[channel] && !dut.walk_busy[channel])
          walk_end[channel] = cycle;
        if (!idle_before[channel] && builder_idle(channel))
          idle_rise[channel] = cycle;
      end
      walk_before = dut.walk_busy;
      for (int channel = 0; channel < CHANNELS; channel++)
        idle_before[channel] = builder_idle(channel);

      if (dut.append_valid && dut.append_ready) begin
        appended[dut.append_flow] += dut.append_length;
        append_cycle[dut.append_flow] = cycle;
      end
    end
  end

  // Word log and the report at the end of each segment
  always @(posedge clk) begin
    if (rst_n)
      for (int channel = 0; channel < CHANNELS; channel++)
        if (burst_valid[channel] && burst_ready[channel]) begin
          word_cycle[channel].push_back(cycle);
          if (burst_last[channel]) begin
            close_segment(channel);
            word_cycle[channel].delete();
          end
        end
  end

  // Segments in grant order per channel: the bytes of frame A in a boundary case, -1 for any
  // other measured segment and -2 for setup and drain segments
  int segment_payload_a [CHANNELS][$];

  function automatic int gap_before(int channel, int word);
    return int'(word_cycle[channel][word] - word_cycle[channel][word - 1] - 1);
  endfunction

  function automatic void close_segment(int channel);
    int words = word_cycle[channel].size();
    int worst_gap = 0;
    int worst_word = 0;
    int payload_pause = words > 2 ? gap_before(channel, 2) : -1;
    int a_bytes = segment_payload_a[channel].size() ? segment_payload_a[channel].pop_front() : -1;
    string gaps = "";
    segment_count[channel]++;
    for (int word = 1; word < words; word++)
      if (gap_before(channel, word) > 0)
        gaps = {gaps, $sformatf(" %0d:%0d", word, gap_before(channel, word))};
    segment_done[channel] = cycle;
    for (int word = 3; word < words; word++)
      if (gap_before(channel, word) > worst_gap) begin
        worst_gap = gap_before(channel, word);
        worst_word = word;
      end
    if (scenario == "boundary" && a_bytes >= 0) begin
      // The staging entry that holds the first byte of frame B waits for the continuation, and
      // so does the first word formed from it.
      int boundary = 2 + 2 * (a_bytes / 8);
      int after = 0;
      for (int word = boundary + 1; word < words && word <= boundary + 24; word++)
        if (gap_before(channel, word) > after)
          after = gap_before(channel, word);
      $display("BOUNDARY trial %0d a_bytes %0d b_bytes %0d first_claim %0d continue_bytes %0d request %0d answer %0d append %0d drop %0d after %0d port_a_waits %0d bank_blocked %0d",
               trial, a_bytes, boundary_b_length, first_claim_bytes[channel], continue_bytes[channel],
               continue_request[channel] - dispatch_cycle[channel], continue_answer[channel] - continue_request[channel],
               append_cycle[boundary_flow] - continue_request[channel],
               words > boundary ? gap_before(channel, boundary) : -1, after,
               wait_walk[channel] + wait_prefetch[channel] + wait_hold[channel] + wait_builder[channel],
               bank_blocked[channel]);
    end else begin
      $display("SEGMENT trial %0d kind %s channel %0d number %0d words %0d first_word %0d payload_pause %0d worst_gap %0d at %0d end %0d first_desc_wait %0d worst_read %0d %0d %0d waits walk %0d prefetch %0d hold %0d builder %0d holds desc %0d walk %0d bank_blocked %0d run %0d gaps%s",
               trial, a_bytes == -2 ? "drain" : "measure", channel, segment_count[channel], words,
               word_cycle[channel][0] - dispatch_cycle[channel],
               payload_pause, worst_gap, worst_word, cycle, first_desc_wait[channel], worst_read_wait[channel],
               worst_read_walk[channel], worst_read_prefetch[channel], wait_walk[channel],
               wait_prefetch[channel], wait_hold[channel], wait_builder[channel], desc_hold_events[channel],
               walk_hold_events[channel], bank_blocked[channel], bank_blocked_worst[channel], gaps);
    end
  endfunction

  // Helpers
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target)
      @(posedge clk);
  endtask

  function automatic longint queued(int flow);
    return appended[flow] - claimed[flow];
  endfunction

  task automatic wait_quiet();
    int quiet = 0;
    while (quiet < 60) begin
      @(posedge clk);
      if (host_busy || host_queue.size() || grant_queue.size() || !dut.u_builder0.idle || !dut.u_builder1.idle
          || !dut.u_builder2.idle || !dut.u_builder3.idle || burst_valid[0]
          || burst_valid[1] || burst_valid[2] || burst_valid[3] || dut.append_valid)
        quiet = 0;
      else
        quiet++;
    end
  endtask

  // Grant of exactly the flow's queue on a channel, due soon
  task automatic drain(int channel, int flow);
    wait_quiet();
    if (queued(flow) > 0) begin
      send_grant(channel, flow, 8 + int'(queued(flow)), timebase[23:0] + 24'd4);
      segment_payload_a[channel].push_back(-2);
      wait_cycles(80);
      wait_quiet();
    end
  endtask

  // Earlier grant that takes the first bytes of the queue
  task automatic claim_cut(int flow, int cut);
    if (cut > 0) begin
      send_grant(0, flow, 8 + cut, timebase[23:0] + 24'd3);
      segment_payload_a[0].push_back(-2);
      wait_cycles(60);
      wait_quiet();
    end
  endtask

  // Continuation at a segment boundary. The first claim takes the rest of frame A, and frame B
  // is appended between that claim and the continuation request.
  int boundary_flow;
  int boundary_b_length;

  task automatic boundary_case(int a_length, int cut, int b_start, int b_length);
    logic [31:0] due;
    boundary_flow = 1 + trial % 60;
    boundary_b_length = b_length;
    send_frame(boundary_flow, a_length, cycle);
    wait_cycles(20);
    wait_quiet();
    claim_cut(boundary_flow, cut);
    due = timebase + 32'd8;
    send_grant(0, boundary_flow, 8 + (a_length - cut) + b_length + 12, due[23:0]);
    segment_payload_a[0].push_back(a_length - cut);
    send_frame(boundary_flow, b_length, cycle_of_tick(due) + b_start);
    wait_cycles(200);
    wait_quiet();
    drain(0, boundary_flow);
    trial++;
  endtask

  task automatic run_boundary();
    for (int a_length = 1; a_length <= 300; a_length += (a_length < 140 ? 1 : 3))
      for (int b_start = -36; b_start <= 60; b_start += 6) begin
        boundary_case(a_length, 0, b_start, 200);
        boundary_case(a_length, 0, b_start + 3, 8);
      end
    for (int a_length = 100; a_length <= 300; a_length += 100)
      for (int cut = 1; cut < a_length; cut += 5)
        for (int b_start = -36; b_start <= 60; b_start += 6)
          boundary_case(a_length, cut, b_start, 200);
  endtask

  // Link RAM same-address case. The claim ends inside the flow's tail cell, and a new frame
  // of the flow is appended near the claim, so its frame link can meet a read of that cell.
  task automatic link_case(int first_length, int cut, int room, int next_start);
    logic [31:0] due;
    int flow = 1 + trial % 60;
    send_frame(flow, first_length, cycle);
    wait_cycles(20);
    wait_quiet();
    claim_cut(flow, cut);
    due = timebase + 32'd8;
    send_grant(0, flow, 8 + room, due[23:0]);
    segment_payload_a[0].push_back(-1);
    send_frame(flow, 40, cycle_of_tick(due) + next_start);
    wait_cycles(120);
    wait_quiet();
    $display("LINK trial %0d length %0d cut %0d room %0d next_start %0d append %0d last_word %0d walk_end %0d idle %0d",
             trial, first_length, cut, room, next_start, append_cycle[flow] - dispatch_cycle[0],
             segment_done[0] - dispatch_cycle[0], walk_end[0] - dispatch_cycle[0], idle_rise[0] - dispatch_cycle[0]);
    drain(1, flow);
    trial++;
  endtask

  task automatic run_link();
    for (int next_start = -24; next_start <= 24; next_start++) begin
      link_case(100, 70, 12, next_start);
      link_case(150, 10, 135, next_start);
      link_case(100, 60, 20, next_start);
      link_case(40, 0, 20, next_start);
      link_case(64, 0, 63, next_start);
      link_case(130, 58, 40, next_start);
    end
  endtask

  // Builders and the ingress on the banks. Every trial runs on a fixed schedule, so that a run
  // with the bank writes masked sees the same stimulus. Frames of a background flow arrive at
  // full rate while the granted segments are fetched.
  task automatic bank_trial(int pattern, int channels, bit walked);
    longint start = cycle;
    logic [31:0] due;
    int lengths [CHANNELS];

    for (int channel = 0; channel < channels; channel++) begin
      lengths[channel] = $urandom_range(40, 700);
      send_frame(1 + channel, lengths[channel], start);
    end
    wait_until(start + 400);

    due = timebase + 32'd6;
    for (int channel = 0; channel < channels; channel++) begin
      int room = int'(queued(1 + channel));
      if (walked)
        room = $urandom_range(1, room);
      send_grant(channel, 1 + channel, 8 + room, due[23:0] + 24'(channel % 2));
      segment_payload_a[channel].push_back(-1);
    end

    for (longint at = cycle_of_tick(due) - 40 + $urandom_range(0, 11); at < cycle_of_tick(due) + 220;) begin
      int length;
      case (pattern)
        0: length = 8;
        1: length = $urandom_range(1, 16);
        2: length = 64;
        3: length = $urandom_range(1, 24);
        default: length = $urandom_range(1, 600);
      endcase
      send_frame(BACKGROUND_FLOW, length, at);
      at += (length + 7) / 8;
    end

    wait_until(start + 1200);
    $display("TRIAL %0d pattern %0d channels %0d walked %0d host_hash %0d", trial, pattern, channels, walked,
             host_hash);
    due = timebase + 32'd3;
    send_grant(0, BACKGROUND_FLOW, 8 + int'(queued(BACKGROUND_FLOW)), due[23:0]);
    segment_payload_a[0].push_back(-2);
    for (int channel = 0; channel < channels; channel++)
      if (queued(1 + channel) > 0) begin
        send_grant(channel == 0 ? 1 : channel, 1 + channel, 8 + int'(queued(1 + channel)), due[23:0] + 24'd80);
        segment_payload_a[channel == 0 ? 1 : channel].push_back(-2);
      end
    wait_until(start + 3000);
    trial++;
  endtask

  task automatic run_bank(int trials);
    for (int index = 0; index < trials; index++)
      bank_trial(index % 5, (index / 5) % 2 ? 4 : 1, (index / 10) % 2);
  endtask

  // One-cell frames back to back from an idle ingress, swept across the first payload read
  task automatic burst_case(int offset, int frames);
    logic [31:0] due;
    longint start = cycle;
    send_frame(1, 200, start);
    wait_until(start + 100);
    due = timebase + 32'd8;
    send_grant(0, 1, 8 + int'(queued(1)), due[23:0]);
    segment_payload_a[0].push_back(-1);
    for (int index = 0; index < frames; index++)
      send_frame(BACKGROUND_FLOW, 8, cycle_of_tick(due) + offset);
    wait_until(start + 500);
    $display("TRIAL %0d offset %0d frames %0d host_hash %0d", trial, offset, frames, host_hash);
    send_grant(1, BACKGROUND_FLOW, 8 + int'(queued(BACKGROUND_FLOW)), timebase[23:0] + 24'd3);
    segment_payload_a[1].push_back(-2);
    wait_until(start + 900);
    trial++;
  endtask

  task automatic run_burst();
    for (int frames = 1; frames <= 6; frames++)
      for (int offset = -10; offset <= 30; offset++)
        burst_case(offset, frames);
  endtask

  // Run
  initial begin
    int seed = 1;
    int trials = 200;
    rst_n = 1'b0;
    timebase = 32'h0100_0000;
    tick_cycle = 0;
    host_tvalid = 1'b0;
    host_tlast = 1'b0;
    host_tdata = '0;
    host_tkeep = '0;
    host_tuser = '0;
    grant_valid = 1'b0;
    grant_data = '0;
    host_hash = 0;
    trial = 0;
    foreach (appended[flow]) begin
      appended[flow] = 0;
      claimed[flow] = 0;
      append_cycle[flow] = 0;
    end
    foreach (segment_count[channel]) begin
      segment_count[channel] = 0;
      dispatch_cycle[channel] = 0;
      open_segment(channel);
    end
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "bank";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trials=%d", trials));
    void'($urandom(seed));

    // Masked bank writes or link RAM holds for the comparison runs
    if ($test$plusargs("mask_bank_writes"))
      force dut.write_valid = 1'b0;
    if ($test$plusargs("mask_link_holds")) begin
      force dut.u_link_mgr.hold_other = 1'b0;
      force dut.u_link_mgr.hold_follow = 1'b0;
    end

    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    while (!(host_tready && grant_ready))
      @(posedge clk);
    wait_cycles(20);

    case (scenario)
      "boundary": run_boundary();
      "link": run_link();
      "burst": run_burst();
      default: run_bank(trials);
    endcase
    wait_quiet();
    $display("PROBE DONE cycle %0d", cycle);
    $finish;
  end

endmodule
