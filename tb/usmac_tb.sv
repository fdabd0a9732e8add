// Self-checking top-level testbench of usmac
`timescale 1ns/1ps

module usmac_tb;
  import usmac_model::*;

  // Clocks
  real period_ns;
  logic clk;
  logic cfg_clk;
  longint cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.138;
    clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Ports
  logic rst_n;
  logic cfg_rst_n;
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
  logic [11:0] axil_awaddr;
  logic axil_awvalid;
  logic axil_awready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_wvalid;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_bready;
  logic [11:0] axil_araddr;
  logic axil_arvalid;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  usmac dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  bit finished;
  scoreboard board;
  segment channel_queue [CHANNELS][$];
  int cfg_reset_count;
  string test_name;
  longint watchdog_cycles;
  bit monitors_on;
  bit strict_timing;
  bit latency_checks;
  int latency_limit;
  int latency_worst;
  int latency_count;
  int tick_cycles;

  // Expected register state
  logic [31:0] register_lead;
  logic [31:0] register_profile [CHANNELS];
  logic [15:0] lead_options [$];
  logic [31:0] work_profile [CHANNELS];
  int lead_generation;

  // Expected counters
  segment all_grants [$];
  longint expected_dispatched [CHANNELS];
  longint expected_short [CHANNELS];
  longint expected_oversize [CHANNELS];

  function automatic void error(string text);
    if (!finished)
      board.error($sformatf("cycle %0d: %s", cycle, text));
  endfunction

  function automatic logic [15:0] lead_now();
    return lead_options[lead_options.size() - 1];
  endfunction

  function automatic logic [23:0] tick_now();
    return timebase[23:0];
  endfunction

  // Host stream driver
  class host_frame;
    int flow;
    byte unsigned data[$];
  endclass

  host_frame host_queue [$];
  host_frame host_current;
  int host_beat;
  int host_beat_driven;
  int host_rate;
  bit host_abort;
  bit background;
  int background_flows [$];
  int background_next;
  bit background_round_robin;
  int frame_minimum;
  int frame_maximum;
  longint host_beats;
  longint accept_allowed_after;
  longint first_accept_after_reset;
  bit tready_watch;
  longint tready_low_cycles;
  longint tready_first_low;

  task automatic end_tready_watch();
    tready_watch = 0;
    if (tready_low_cycles)
      error($sformatf("host_tready low in %0d cycles while traffic was offered, first in cycle %0d",
                      tready_low_cycles, tready_first_low));
  endtask

  function automatic host_frame make_frame(int flow, int length);
    host_frame frame = new();
    frame.flow = flow;
    for (int i = 0; i < length; i++)
      frame.data.push_back(8'($urandom));
    return frame;
  endfunction

  function automatic void queue_frame(int flow, int length);
    host_queue.push_back(make_frame(flow, length));
  endfunction

  function automatic host_frame background_frame();
    int flow;
    if (background_round_robin) begin
      flow = background_flows[background_next];
      background_next = (background_next + 1) % background_flows.size();
    end else begin
      flow = background_flows[$urandom_range(background_flows.size() - 1)];
    end
    return make_frame(flow, $urandom_range(frame_maximum, frame_minimum));
  endfunction

  function automatic void note_accept(string port);
    if (!rst_n)
      error($sformatf("%s transfer accepted while rst_n is low", port));
    if (cycle < accept_allowed_after)
      error($sformatf("%s transfer accepted within 64 cycles of the core reset release", port));
    if (first_accept_after_reset < 0)
      first_accept_after_reset = cycle;
  endfunction

  always @(posedge clk) begin
    if (monitors_on && host_tvalid && host_tready) begin
      note_accept("host");
      host_beats++;
      if (host_tlast) begin
        board.add_frame(host_current.flow, host_current.data, cycle);
        host_current = null;
      end else begin
        host_beat++;
      end
    end
    if (tready_watch && !host_tready) begin
      if (tready_low_cycles == 0)
        tready_first_low = cycle;
      tready_low_cycles++;
    end

    // A core reset cuts the frame in progress
    if (host_abort) begin
      host_current = null;
      host_abort = 0;
      host_beat_driven = -1;
    end

    if (host_current == null) begin
      host_beat = 0;
      if (host_queue.size())
        host_current = host_queue.pop_front();
      else if (background)
        host_current = background_frame();
    end

    // Hold an offered beat
    if (host_tvalid && !host_tready && host_current != null && host_beat_driven == host_beat) begin
      host_tvalid <= 1'b1;
    end else if (host_current != null && $urandom_range(99) < host_rate) begin
      int first;
      int count;
      logic [63:0] word;
      first = host_beat * 8;
      count = host_current.data.size() - first;
      if (count > 8)
        count = 8;
      for (int i = 0; i < 8; i++)
        word[8*i +: 8] = i < count ? host_current.data[first + i] : 8'($urandom);
      host_tdata <= word;
      host_tkeep <= 8'((9'd1 << count) - 1);
      host_tlast <= first + count >= host_current.data.size();
      host_tuser <= 6'(host_current.flow);
      host_tvalid <= 1'b1;
      host_beat_driven = host_beat;
    end else begin
      host_tvalid <= 1'b0;
      host_tlast <= 1'b0;
      host_beat_driven = -1;
    end
  end

  // Timebase and release edges
  bit timebase_jump;
  logic [31:0] timebase_jump_value;
  int tick_phase;
  longint channel_last_done [CHANNELS];

  function automatic bit channel_quiet(int channel, longint sample_cycle);
    return work_profile[channel][31] && sample_cycle - channel_last_done[channel] >= 24;
  endfunction

  // Release edges of waiting grants
  // The edge is the first at which the DUT samples the new timebase value.
  function automatic void note_release(logic [31:0] value, longint release_cycle);
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int position = 0; position < channel_queue[channel].size(); position++) begin
        segment item = channel_queue[channel][position];
        if (item.late_class != 3 && item.late_class != 0)
          continue;
        foreach (lead_options[i])
          if (release_tick(item.dispatch_time, lead_options[i]) == value[23:0]) begin
            if (position == 0 && item.first_valid_cycle < 0 && channel_quiet(channel, release_cycle)
                && item.offered_cycle <= release_cycle - 24) begin
              item.release_edges.push_back(release_cycle);
              item.late_class = 0;
            end else if (item.late_class == 3) begin
              item.late_class = 2;
            end
          end
      end
  endfunction

  // Grant link and timebase drivers
  class grant_request;
    int channel;
    int flow;
    int length;
    logic [23:0] dispatch_time;
  endclass

  grant_request grant_queue [$];
  grant_request grant_current;
  int grants_waiting [CHANNELS];
  int grant_number;

  function automatic void offer_grant(int channel, int flow, int length, logic [23:0] dispatch_time);
    grant_request request = new();
    request.channel = channel;
    request.flow = flow;
    request.length = length;
    request.dispatch_time = dispatch_time;
    grant_queue.push_back(request);
    grants_waiting[channel]++;
  endfunction

  // Dispatch times
  function automatic logic [23:0] time_in(int ticks);
    return tick_now() + 24'(ticks) + 24'(lead_now());
  endfunction

  function automatic logic [23:0] time_past();
    return tick_now() + 24'(lead_now()) - 24'd3;
  endfunction

  function automatic void classify_at_accept(segment item);
    bit all_late = 1;
    bit any_now = 0;
    foreach (lead_options[i]) begin
      logic [23:0] difference = release_difference(timebase, item.dispatch_time, lead_options[i]);
      if (difference == 0)
        any_now = 1;
      if (difference == 0 || difference >= 24'h80_0000)
        all_late = 0;
    end
    if (all_late)
      item.late_class = 1;
    else if (any_now || !work_profile[item.channel][31])
      item.late_class = 2;
    else
      item.late_class = 3;
  endfunction

  always @(posedge clk) begin
    logic [31:0] next_value;
    if (monitors_on && grant_valid && grant_ready) begin
      segment item;
      note_accept("grant");
      item = new(grant_number++, grant_current.channel, grant_current.flow, grant_current.length, cycle);
      item.dispatch_time = grant_current.dispatch_time;
      item.timing_checks = strict_timing;
      classify_at_accept(item);
      channel_queue[item.channel].push_back(item);
      all_grants.push_back(item);
      board.note_grant(item);
      expected_dispatched[item.channel]++;
      if (item.length < HEADER_BYTES)
        expected_short[item.channel]++;
      if (item.length > work_profile[item.channel][13:0])
        expected_oversize[item.channel]++;
      grants_waiting[item.channel]--;
      grant_current = null;
    end

    if (grant_current == null && grant_queue.size())
      grant_current = grant_queue.pop_front();

    if (grant_current != null) begin
      grant_data <= {2'(grant_current.channel), 6'(grant_current.flow), grant_current.dispatch_time,
                     16'(grant_current.length)};
      grant_valid <= 1'b1;
    end else begin
      grant_data <= {$urandom, $urandom};
      grant_valid <= 1'b0;
    end

    // Timebase step
    // The step comes after the grant taken at this edge is queued, in the same block. That grant
    // was classed against the value the DUT samples at this edge, and it must still see the
    // release note of the value the DUT samples at the next one.
    next_value = timebase;
    if (timebase_jump) begin
      next_value = timebase_jump_value;
      timebase_jump = 0;
      tick_phase = 0;
    end else if (tick_phase >= tick_cycles - 1) begin
      next_value = timebase + 1;
      tick_phase = 0;
    end else begin
      tick_phase++;
    end
    if (next_value != timebase) begin
      timebase <= next_value;
      if (monitors_on)
        note_release(next_value, cycle + 1);
    end
  end

  // New lead option
  // A lead that may now be in use can make a waiting grant due at once.
  function automatic void add_lead_option(logic [15:0] value);
    lead_options.push_back(value);
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int position = 0; position < channel_queue[channel].size(); position++) begin
        segment item = channel_queue[channel][position];
        if (item.late_class == 3 && release_reached(timebase, item.dispatch_time, value))
          item.late_class = 2;
      end
  endfunction

  // Burst port monitors
  int ready_rate;
  bit hold_ready [CHANNELS];
  bit held_valid [CHANNELS];
  logic [31:0] held_data [CHANNELS];
  logic [3:0] held_keep [CHANNELS];
  logic held_last [CHANNELS];

  function automatic void first_word(int channel, segment item);
    item.first_valid_cycle = cycle;
    item.pad = work_profile[channel][23:16];
    if (item.late_class == 3) begin
      error($sformatf("channel %0d grant %0d sent before its release time (dispatch time 0x%06x, timebase 0x%06x)",
                      channel, item.number, item.dispatch_time, timebase[23:0]));
      return;
    end
    if (item.release_edges.size()) begin
      int best = -1;
      foreach (item.release_edges[i]) begin
        longint wait_cycles = cycle - item.release_edges[i];
        if (wait_cycles > 0 && (best < 0 || wait_cycles < best))
          best = int'(wait_cycles);
      end
      if (best < 0) begin
        error($sformatf("channel %0d grant %0d: first word before the release edge", channel, item.number));
      end else if (latency_checks) begin
        latency_count++;
        if (best > latency_worst)
          latency_worst = best;
        if (best > latency_limit)
          error($sformatf("channel %0d grant %0d: first word %0d cycles after release, limit %0d", channel,
                          item.number, best, latency_limit));
      end
    end
  endfunction

  function automatic void take_word(int channel, segment item);
    int remaining = item.length - item.bytes.size();
    int expected = remaining < 4 ? remaining : 4;
    logic [3:0] expected_keep = 4'((5'd1 << expected) - 1);
    if (burst_keep[channel] != expected_keep)
      error($sformatf("channel %0d grant %0d: keep %b, expected %b", channel, item.number, burst_keep[channel],
                      expected_keep));
    if (burst_last[channel] != (remaining <= 4))
      error($sformatf("channel %0d grant %0d: last %0d with %0d bytes to go", channel, item.number,
                      burst_last[channel], remaining));
    for (int i = 0; i < expected; i++) begin
      item.bytes.push_back(burst_data[channel][8*i +: 8]);
      item.byte_cycle.push_back(cycle);
    end
    if (item.bytes.size() == item.length) begin
      void'(channel_queue[channel].pop_front());
      channel_last_done[channel] = cycle;
      board.take(item);
    end
  endfunction

  function automatic void monitor_channel(int channel);
    segment item;

    if (!rst_n) begin
      if (burst_valid[channel])
        error($sformatf("burst%0d_valid high while rst_n is low", channel));
      held_valid[channel] = 0;
      return;
    end

    // Retire due zero-length grants
    while (channel_queue[channel].size() && channel_queue[channel][0].length == 0) begin
      item = channel_queue[channel][0];
      if (item.late_class == 3 || cycle - item.offered_cycle < 16)
        break;
      void'(channel_queue[channel].pop_front());
      item.checked = 1;
      channel_last_done[channel] = cycle;
    end

    if (held_valid[channel] && !burst_valid[channel])
      error($sformatf("channel %0d: valid dropped before the word was taken", channel));

    if (burst_valid[channel]) begin
      if (held_valid[channel] && (burst_data[channel] != held_data[channel]
                                  || burst_keep[channel] != held_keep[channel]
                                  || burst_last[channel] != held_last[channel]))
        error($sformatf("channel %0d: word changed while ready was low", channel));
      // A word from a later grant shows that the zero-length grants ahead of it were dispatched
      while (channel_queue[channel].size() > 1 && channel_queue[channel][0].length == 0) begin
        channel_queue[channel][0].checked = 1;
        void'(channel_queue[channel].pop_front());
      end
      if (!channel_queue[channel].size() || channel_queue[channel][0].length == 0) begin
        error($sformatf("channel %0d: burst word 0x%08x with no grant outstanding", channel,
                        burst_data[channel]));
      end else begin
        item = channel_queue[channel][0];
        if (item.first_valid_cycle < 0)
          first_word(channel, item);
        if (burst_ready[channel])
          take_word(channel, item);
      end
    end

    held_valid[channel] = burst_valid[channel] && !burst_ready[channel];
    held_data[channel] = burst_data[channel];
    held_keep[channel] = burst_keep[channel];
    held_last[channel] = burst_last[channel];
  endfunction

  always @(posedge clk) begin
    if (monitors_on)
      for (int channel = 0; channel < CHANNELS; channel++)
        monitor_channel(channel);
    for (int channel = 0; channel < CHANNELS; channel++)
      burst_ready[channel] <= !hold_ready[channel] && (ready_rate >= 100 || $urandom_range(99) < ready_rate);
  end

  // Register port monitor
  // Checked at both cfg_clk edges once cfg_rst_n has been low since the previous edge. A reset
  // asserted on an edge must not be judged before the asynchronous clear it causes in that step.
  bit cfg_reset_held;

  always @(cfg_clk) begin
    if (monitors_on && cfg_reset_held && !cfg_rst_n
        && (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid))
      error("AXI4-Lite ready or valid high while cfg_rst_n is low");
    cfg_reset_held = !cfg_rst_n;
  end

  // AXI4-Lite master
  // Drives and samples on the falling edge of cfg_clk, so no read of a register output
  // can race its own rising-edge update. A handshake seen at one falling edge happens at the
  // rising edge that follows.
  longint read_accept_cycle;
  longint write_accept_cycle;

  task automatic axil_write_start(input logic [11:0] address, input logic [31:0] value,
                                  input logic [3:0] strobe);
    axil_awaddr = address;
    axil_awvalid = 1'b1;
    axil_wdata = value;
    axil_wstrb = strobe;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
  endtask

  task automatic axil_write_finish(input logic [11:0] address, output bit completed);
    bit address_done = 0;
    bit data_done = 0;
    bit address_handshake = 0;
    bit data_handshake = 0;
    bit response_handshake = 0;
    logic [1:0] response;
    int waited = 0;
    completed = 0;
    forever begin
      address_handshake = axil_awvalid && axil_awready;
      data_handshake = axil_wvalid && axil_wready;
      response_handshake = axil_bvalid && axil_bready;
      response = axil_bresp;
      @(negedge cfg_clk);
      if (!cfg_rst_n) begin
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        axil_bready = 1'b0;
        return;
      end
      if (response_handshake) begin
        if (!address_done || !data_done)
          error($sformatf("write response for 0x%03x before address and data were taken", address));
        if (response != 2'b00)
          error($sformatf("write to 0x%03x answered %0d", address, response));
        axil_bready = 1'b0;
        completed = 1;
        return;
      end
      if (address_handshake) begin
        address_done = 1;
        axil_awvalid = 1'b0;
      end
      if (data_handshake) begin
        data_done = 1;
        axil_wvalid = 1'b0;
      end
      if (address_done && data_done && write_accept_cycle < 0)
        write_accept_cycle = cycle;
      if (++waited > 100) begin
        error($sformatf("write to 0x%03x not answered", address));
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        axil_bready = 1'b0;
        return;
      end
    end
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                            output bit completed);
    @(negedge cfg_clk);
    axil_write_start(address, value, strobe);
    axil_write_finish(address, completed);
  endtask

  task automatic axil_read_start(input logic [11:0] address);
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
  endtask

  task automatic axil_read_finish(input logic [11:0] address, output logic [31:0] value, output bit completed);
    bit address_handshake = 0;
    bit data_handshake = 0;
    logic [1:0] response;
    logic [31:0] data;
    int waited = 0;
    completed = 0;
    value = 'x;
    forever begin
      address_handshake = axil_arvalid && axil_arready;
      data_handshake = axil_rvalid && axil_rready;
      response = axil_rresp;
      data = axil_rdata;
      @(negedge cfg_clk);
      if (!cfg_rst_n) begin
        axil_arvalid = 1'b0;
        axil_rready = 1'b0;
        return;
      end
      if (data_handshake) begin
        if (axil_arvalid)
          error($sformatf("read data for 0x%03x before the address was taken", address));
        if (response != 2'b00)
          error($sformatf("read of 0x%03x answered %0d", address, response));
        value = data;
        axil_rready = 1'b0;
        completed = 1;
        return;
      end
      if (address_handshake) begin
        axil_arvalid = 1'b0;
        read_accept_cycle = cycle;
      end
      if (++waited > 100) begin
        error($sformatf("read of 0x%03x not answered", address));
        axil_arvalid = 1'b0;
        axil_rready = 1'b0;
        return;
      end
    end
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] value, output bit completed);
    @(negedge cfg_clk);
    axil_read_start(address);
    axil_read_finish(address, value, completed);
  endtask

  // Writes on independent channels
  // The addresses and the data go out in order on their own channels, each after its own delay,
  // and every response is left waiting with bready low for response_wait cycles.
  task automatic axil_write_apart(input logic [11:0] addresses [$], input logic [31:0] values [$],
                                  input logic [3:0] strobes [$], input int address_delay, input int data_delay,
                                  input int response_wait);
    @(negedge cfg_clk);
    fork
      begin
        repeat (address_delay) @(negedge cfg_clk);
        foreach (addresses[i]) begin
          bit taken = 0;
          int waited = 0;
          axil_awaddr = addresses[i];
          axil_awvalid = 1'b1;
          while (!taken && waited < 100) begin
            taken = axil_awready;
            waited++;
            @(negedge cfg_clk);
          end
          axil_awvalid = 1'b0;
          if (!taken)
            error($sformatf("write address 0x%03x never taken", addresses[i]));
        end
      end
      begin
        repeat (data_delay) @(negedge cfg_clk);
        foreach (values[i]) begin
          bit taken = 0;
          int waited = 0;
          axil_wdata = values[i];
          axil_wstrb = strobes[i];
          axil_wvalid = 1'b1;
          while (!taken && waited < 100) begin
            taken = axil_wready;
            waited++;
            @(negedge cfg_clk);
          end
          axil_wvalid = 1'b0;
          if (!taken)
            error($sformatf("write data 0x%08x never taken", values[i]));
        end
      end
      begin
        axil_bready = 1'b0;
        foreach (addresses[i]) begin
          int waited = 0;
          while (!axil_bvalid && waited < 200) begin
            waited++;
            @(negedge cfg_clk);
          end
          if (!axil_bvalid) begin
            error($sformatf("no write response for 0x%03x", addresses[i]));
            break;
          end
          repeat (response_wait) begin
            @(negedge cfg_clk);
            if (!axil_bvalid)
              error($sformatf("bvalid for 0x%03x dropped while bready was low", addresses[i]));
          end
          if (axil_bresp != 2'b00)
            error($sformatf("write to 0x%03x answered %0d", addresses[i], axil_bresp));
          axil_bready = 1'b1;
          @(negedge cfg_clk);
          axil_bready = 1'b0;
        end
        repeat (4) @(negedge cfg_clk);
        if (axil_bvalid)
          error("write response left over after the writes apart");
      end
    join
  endtask

  // Register access
  function automatic int profile_channel(logic [11:0] address);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (address[11:2] == profile_address(channel)[11:2])
        return channel;
    return -1;
  endfunction

  // Expected register file after a write
  function automatic logic [31:0] note_write(logic [11:0] address, logic [31:0] value, logic [3:0] strobe);
    int channel = profile_channel(address);
    logic [31:0] written;
    if (address[11:2] == ADDR_LEAD[11:2]) begin
      written = apply_write(register_lead, value, strobe, LEAD_MASK);
      register_lead = written;
      lead_generation++;
      add_lead_option(written[15:0]);
    end else if (channel >= 0) begin
      written = apply_write(register_profile[channel], value, strobe, PROFILE_MASK);
      register_profile[channel] = written;
    end
    return written;
  endfunction

  task automatic write_register(input logic [11:0] address, input logic [31:0] value,
                                input logic [3:0] strobe = 4'hF);
    bit completed;
    int channel = profile_channel(address);
    int generation;
    int resets_before = cfg_reset_count;
    logic [31:0] written;

    written = note_write(address, value, strobe);
    generation = lead_generation;

    axil_write(address, value, strobe, completed);
    if (!completed)
      return;

    // The core loads its working copy a few clk cycles after the write
    if (address[11:2] == ADDR_LEAD[11:2] || channel >= 0)
      fork
        begin
          repeat (12) @(posedge clk);
          if (address[11:2] == ADDR_LEAD[11:2] && generation == lead_generation && rst_n
              && resets_before == cfg_reset_count) begin
            lead_options.delete();
            lead_options.push_back(written[15:0]);
          end
          if (channel >= 0)
            work_profile[channel] = written;
        end
      join_none
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bit completed;
    axil_read(address, value, completed);
    if (!completed)
      error($sformatf("read of 0x%03x did not complete", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask))
      error($sformatf("register 0x%03x reads 0x%08x, expected 0x%08x (mask 0x%08x)", address, value, expected,
                      mask));
  endtask

  // Resets
  function automatic void clear_core_expectations();
    board.reset();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_queue[channel].delete();
      expected_dispatched[channel] = 0;
      expected_short[channel] = 0;
      expected_oversize[channel] = 0;
      held_valid[channel] = 0;
      channel_last_done[channel] = 0;
    end
    all_grants.delete();
    board.frames_appended = 0;
    board.frames_dropped = 0;
    host_abort = 1;
  endfunction

  // The core reloads its working copies from the register file as it leaves reset
  function automatic void core_reset_released();
    lead_options.delete();
    lead_options.push_back(register_lead[15:0]);
    foreach (work_profile[channel])
      work_profile[channel] = register_profile[channel];
    accept_allowed_after = cycle + 64;
    first_accept_after_reset = -1;
  endfunction

  function automatic void register_reset_asserted();
    cfg_reset_count++;
    register_lead = LEAD_RESET;
    foreach (register_profile[channel])
      register_profile[channel] = PROFILE_RESET;
  endfunction

  task automatic wait_core_ready();
    logic [31:0] status;
    longint not_ready_cycle = -1;
    longint started = cycle;
    forever begin
      read_register(ADDR_STATUS, status);
      if (status[0])
        break;
      not_ready_cycle = read_accept_cycle;
      if (cycle - started > 20000) begin
        error("STATUS never shows the core ready");
        return;
      end
    end
    if (first_accept_after_reset >= 0 && first_accept_after_reset < not_ready_cycle - 8)
      error($sformatf("transfer accepted in cycle %0d, STATUS showed the core initialising in cycle %0d",
                      first_accept_after_reset, not_ready_cycle));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Waits
  function automatic bit channels_idle();
    if (grant_current != null || grant_queue.size())
      return 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (channel_queue[channel].size())
        return 0;
    return 1;
  endfunction

  task automatic wait_channels_idle(int limit = 200000);
    longint started = cycle;
    while (!channels_idle()) begin
      @(posedge clk);
      if (cycle - started > limit) begin
        error("grants still outstanding at the wait limit");
        return;
      end
    end
  endtask

  task automatic wait_host_idle(int limit = 200000);
    longint started = cycle;
    while (host_current != null || host_queue.size()) begin
      @(posedge clk);
      if (cycle - started > limit) begin
        error("host frames still waiting at the wait limit");
        return;
      end
    end
  endtask

  function automatic int enabled_channel(int preferred);
    for (int i = 0; i < CHANNELS; i++)
      if (work_profile[(preferred + i) % CHANNELS][31])
        return (preferred + i) % CHANNELS;
    return -1;
  endfunction

  // Drain and final checks
  task automatic drain_and_check();
    drain_flows();
    for (int flow = 0; flow < FLOWS; flow++)
      if (board.flows[flow].depth() > 0)
        error($sformatf("flow %0d: %0d accepted bytes never left", flow, board.flows[flow].depth()));
    for (int flow = 0; flow < FLOWS; flow++)
      if (board.waiting[flow].size())
        error($sformatf("flow %0d: %0d segments with unexpected sequence numbers (next expected %0d, first seen %0d)",
                        flow, board.waiting[flow].size(), board.flows[flow].next_sequence,
                        board.waiting[flow][0].sequence_number));
    wait_cycles(50);
    check_counters();
  endtask

  function automatic bit grant_stored_bytes();
    bit any = 0;
    for (int flow = 0; flow < FLOWS; flow++) begin
      longint depth = board.flows[flow].depth();
      if (depth > 0) begin
        int length = depth + HEADER_BYTES > 16383 ? 16383 : int'(depth) + HEADER_BYTES;
        offer_grant(enabled_channel(flow), flow, length, time_past());
        any = 1;
      end
    end
    return any;
  endfunction

  // A full buffer holds the host frame in progress until segments free cells, so the stored
  // bytes are granted while the host is held.
  task automatic drain_flows();
    longint started = cycle;
    background = 0;
    while (host_current != null || host_queue.size()) begin
      @(posedge clk);
      if (!host_tready && channels_idle())
        void'(grant_stored_bytes());
      if (cycle - started > 200000) begin
        error("host frames still waiting at the wait limit");
        return;
      end
    end
    wait_cycles(200);
    wait_channels_idle();
    for (int round = 0; round < 6; round++) begin
      if (!grant_stored_bytes())
        break;
      wait_channels_idle();
      wait_cycles(50);
    end
  endtask

  // An idle buffer shows every cell free, or all but one where the ingress holds a cell for
  // the next frame.
  function automatic bit idle_free_count(int free_cells);
    return free_cells == CELLS || free_cells == CELLS - 1;
  endfunction

  task automatic check_counters();
    logic [31:0] value;
    read_register(ADDR_STATUS, value);
    if (!value[0] || !idle_free_count(value[25:16]))
      error($sformatf("STATUS reads 0x%08x with no traffic left, expected ready and %0d or %0d cells free", value,
                      CELLS - 1, CELLS));
    expect_register(ADDR_FRAMES_IN, 32'(board.frames_appended));
    expect_register(ADDR_FRAMES_DROPPED, 32'(board.frames_dropped));
    for (int channel = 0; channel < CHANNELS; channel++) begin
      longint late_known = 0;
      longint late_unknown = 0;
      foreach (all_grants[i])
        if (all_grants[i].channel == channel) begin
          if (all_grants[i].late_class == 1)
            late_known++;
          else if (all_grants[i].late_class != 0)
            late_unknown++;
        end
      expect_register(dispatched_address(channel), 32'(expected_dispatched[channel]));
      expect_register(short_address(channel), 32'(expected_short[channel]));
      expect_register(oversize_address(channel), 32'(expected_oversize[channel]));
      read_register(late_address(channel), value);
      if (value < late_known || value > late_known + late_unknown)
        error($sformatf("LATE_%0d reads %0d, expected %0d to %0d", channel, value, late_known,
                        late_known + late_unknown));
    end
  endtask

  task automatic read_free_cells(output int free_cells);
    logic [31:0] status;
    read_register(ADDR_STATUS, status);
    free_cells = status[25:16];
  endtask

  task automatic wait_segment(segment item, int limit = 100000);
    longint started = cycle;
    while (!item.checked && cycle - started < limit)
      @(posedge clk);
    if (!item.checked)
      error($sformatf("channel %0d grant %0d never completed a checked segment", item.channel, item.number));
  endtask

  // Grant lookup
  function automatic segment grant_by_number(int number);
    foreach (all_grants[i])
      if (all_grants[i].number == number)
        return all_grants[i];
    return null;
  endfunction

  task automatic expect_header(int number, int pointer, bit pointer_valid, int request, int data_bytes);
    segment item;
    longint started = cycle;
    item = grant_by_number(number);
    while (item == null && cycle - started < 20000) begin
      @(posedge clk);
      item = grant_by_number(number);
    end
    if (item == null) begin
      error($sformatf("grant %0d was never accepted", number));
      return;
    end
    wait_segment(item);
    if (!item.checked)
      return;
    if (item.pointer != pointer || item.pointer_valid != pointer_valid || item.request != request
        || item.data_bytes != data_bytes)
      error($sformatf("grant %0d: pointer %0d valid %0d request %0d data %0d, expected %0d %0d %0d %0d", number,
                      item.pointer, item.pointer_valid, item.request, item.data_bytes, pointer, pointer_valid,
                      request, data_bytes));
  endtask

  task automatic wait_appended(int flow, longint bytes, int limit = 50000);
    longint started = cycle;
    while (board.flows[flow].appended < bytes && cycle - started < limit)
      @(posedge clk);
    if (board.flows[flow].appended < bytes)
      error($sformatf("flow %0d: only %0d of %0d bytes accepted", flow, board.flows[flow].appended, bytes));
    wait_cycles(100);
  endtask

  // Register map
  task automatic check_register_map();
    logic [31:0] value;
    logic [31:0] old_lead;
    bit read_done;
    bit write_done;
    logic [11:0] unmapped [6] = '{12'h01C, 12'h0FC, 12'h114, 12'h11C, 12'h180, 12'hFFC};

    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_VERSION, VERSION_VALUE);
    expect_register(ADDR_LEAD, register_lead);
    expect_register(ADDR_STATUS, 32'h1, 32'h1);
    read_register(ADDR_TIMEBASE, value);
    if (value > timebase || timebase - value > 2)
      error($sformatf("TIMEBASE reads 0x%08x with the port at 0x%08x", value, timebase));
    expect_register(ADDR_FRAMES_IN, 32'h0);
    expect_register(ADDR_FRAMES_DROPPED, 32'h0);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      expect_register(profile_address(channel), register_profile[channel]);
      expect_register(dispatched_address(channel), 32'h0);
      expect_register(late_address(channel), 32'h0);
      expect_register(short_address(channel), 32'h0);
      expect_register(oversize_address(channel), 32'h0);
    end

    // Unmapped and read-only addresses
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 32'h0);
    end
    write_register(ADDR_ID, 32'h0);
    expect_register(ADDR_ID, ID_VALUE);
    write_register(ADDR_VERSION, 32'h0);
    expect_register(ADDR_VERSION, VERSION_VALUE);
    expect_register(ADDR_ID | 12'h3, ID_VALUE);

    // Implemented bits and byte strobes
    write_register(ADDR_LEAD, 32'hFFFF_1234);
    expect_register(ADDR_LEAD, 32'h0000_1234);
    write_register(ADDR_LEAD | 12'h2, 32'h0000_5600, 4'b0010);
    expect_register(ADDR_LEAD, 32'h0000_5634);
    write_register(ADDR_LEAD, 32'h0000_0010);
    write_register(profile_address(1), 32'h00A5_0000, 4'b0100);
    expect_register(profile_address(1), 32'h80A5_3FFF);
    write_register(profile_address(1), 32'hFFFF_FFFF);
    expect_register(profile_address(1), 32'h80FF_3FFF);
    write_register(profile_address(1), 32'h0000_1234, 4'b0011);
    expect_register(profile_address(1), 32'h80FF_1234);
    write_register(profile_address(1), PROFILE_RESET);

    // Address and data apart
    // A write held for its data must keep its whole address, so writes to read-only words beside
    // the writable ones must change nothing.
    axil_write_apart('{ADDR_STATUS, dispatched_address(1)}, '{32'h0000_0000, 32'h0000_0000}, '{4'hF, 4'hF},
                     0, 3, 0);
    expect_register(ADDR_LEAD, register_lead);
    expect_register(profile_address(1), register_profile[1]);
    axil_write_apart('{ADDR_LEAD, profile_address(1)}, '{32'h0000_0077, 32'h00A5_0000}, '{4'hF, 4'b0100}, 0, 4,
                     3);
    void'(note_write(ADDR_LEAD, 32'h0000_0077, 4'hF));
    void'(note_write(profile_address(1), 32'h00A5_0000, 4'b0100));
    expect_register(ADDR_LEAD, 32'h0000_0077);
    expect_register(profile_address(1), 32'h80A5_3FFF);
    axil_write_apart('{profile_address(2), ADDR_LEAD}, '{32'h0000_1111, 32'h0000_0010}, '{4'b0011, 4'hF}, 3, 0,
                     1);
    void'(note_write(profile_address(2), 32'h0000_1111, 4'b0011));
    void'(note_write(ADDR_LEAD, 32'h0000_0010, 4'hF));
    expect_register(profile_address(2), 32'h80FF_1111);
    expect_register(ADDR_LEAD, 32'h0000_0010);
    write_register(profile_address(1), PROFILE_RESET);
    write_register(profile_address(2), PROFILE_RESET);
    write_register(ADDR_LEAD, 32'h0000_0010);

    // Same-cycle write and read
    old_lead = register_lead;
    write_accept_cycle = -1;
    register_lead = 32'h40;
    add_lead_option(16'h40);
    @(negedge cfg_clk);
    axil_write_start(ADDR_LEAD, 32'h0000_0040, 4'hF);
    axil_read_start(ADDR_LEAD);
    fork
      axil_write_finish(ADDR_LEAD, write_done);
      axil_read_finish(ADDR_LEAD, value, read_done);
    join
    if (!read_done || !write_done)
      error("write and read of DISPATCH_LEAD offered together did not both complete");
    else if (read_accept_cycle <= write_accept_cycle && value != old_lead)
      error($sformatf("read beside a write returned 0x%08x, expected the old 0x%08x", value, old_lead));
    else if (read_accept_cycle > write_accept_cycle && value != 32'h40)
      error($sformatf("read after a write returned 0x%08x, expected 0x40", value));
    expect_register(ADDR_LEAD, 32'h0000_0040);
    write_register(ADDR_LEAD, 32'h0000_0010);
    wait_cycles(20);
  endtask

  // Workload
  task automatic test_workload();
    longint window_start;
    longint window_end;
    longint beats_start;
    real figure;

    strict_timing = 1;
    host_rate = 100;
    frame_minimum = 64;
    frame_maximum = 1518;
    background_flows = '{0, 1};
    background = 1;
    window_start = cycle + 4096;
    window_end = window_start + 16384;

    // Flow 0 goes to channels 0 and 2, flow 1 to channels 1 and 3. Shorter first grants stagger the
    // channels by a quarter of a maximum grant, so a claim comes every 1,024 cycles and a flow is
    // never left unclaimed for long enough to fill the buffer.
    for (int channel = 0; channel < CHANNELS; channel++)
      if (channel > 0)
        offer_grant(channel, channel % 2, 4096 * channel, time_past());
    while (cycle < window_end) begin
      for (int channel = 0; channel < CHANNELS; channel++)
        if (channel_queue[channel].size() + grants_waiting[channel] < 2)
          offer_grant(channel, channel % 2, work_profile[channel][13:0], time_past());
      if (cycle == window_start) begin
        beats_start = host_beats;
        tready_watch = 1;
        $display("FIGURE window_start_ns %0.1f", $realtime);
      end
      @(posedge clk);
    end
    end_tready_watch();
    figure = 8.0 * real'(host_beats - beats_start) / real'(window_end - window_start);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    $display("FIGURE ingress_bytes_per_cycle %0.3f", figure);
    drain_and_check();
  endtask

  // Dispatch latency
  task automatic test_latency();
    strict_timing = 1;
    latency_checks = 1;
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int i = 0; i < 4; i++)
        queue_frame(20 + channel, 300 + 100 * i);
    wait_host_idle();
    wait_cycles(200);
    for (int round = 0; round < 4; round++)
      for (int channel = 0; channel < CHANNELS; channel++) begin
        int flow = round == 3 ? 40 + channel : 20 + channel;
        offer_grant(channel, flow, 200 + 150 * round, time_in(6));
        wait_channels_idle();
        wait_cycles(40);
      end
    if (latency_count < 16)
      error($sformatf("only %0d of 16 grants gave a latency figure", latency_count));

    // Grants waiting behind others in the grant table
    // Six grants a channel, 41 ticks apart, so that the four waiting behind two others take every
    // value of the low two bits of the dispatch time.
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int i = 0; i < 3; i++)
        queue_frame(20 + channel, 200);
    wait_host_idle();
    wait_cycles(200);
    for (int i = 0; i < 6; i++)
      for (int channel = 0; channel < CHANNELS; channel++)
        offer_grant(channel, 20 + channel, 150, time_in(10 + 41 * i + 3 * channel));
    wait_channels_idle();
    if (latency_count < 40)
      error($sformatf("only %0d of 40 grants gave a latency figure", latency_count));
    $display("FIGURE dispatch_latency_cycles %0d", latency_worst);
    drain_and_check();
  endtask

  // Bonded flow
  task automatic test_bonded();
    int frame_lengths [2] = '{64, 1500};
    strict_timing = 1;
    host_rate = 40;
    frame_minimum = 64;
    frame_maximum = 700;
    background_flows = '{30, 31, 32, 33};
    foreach (frame_lengths[k]) begin
      int frame_length = frame_lengths[k];
      int first = grant_number;
      longint bytes = board.flows[7].appended;
      longint release_edge;
      segment items [CHANNELS];
      background = 0;
      for (int i = 0; i < 9000 / frame_length; i++)
        queue_frame(7, frame_length);
      bytes += (9000 / frame_length) * frame_length;
      wait_host_idle();
      wait_appended(7, bytes);
      background = 1;
      for (int channel = 0; channel < CHANNELS; channel++)
        offer_grant(channel, 7, 2000, time_in(8));
      wait_channels_idle();
      for (int channel = 0; channel < CHANNELS; channel++) begin
        items[channel] = grant_by_number(first + channel);
        if (items[channel] == null || !items[channel].checked) begin
          error($sformatf("bonded grant on channel %0d missing", channel));
          continue;
        end
        if (items[channel].release_edges.size() == 0) begin
          error($sformatf("bonded grant on channel %0d has no release edge", channel));
          continue;
        end
        release_edge = items[channel].release_edges[0];
        $display("bonded %0d-byte frames: channel %0d seq %0d waited %0d cycles", frame_length, channel,
                 items[channel].sequence_number, items[channel].first_valid_cycle - release_edge);
        if (channel > 0 && items[channel - 1] != null
            && items[channel].sequence_number != (items[channel - 1].sequence_number + 1) % SEQUENCE_MODULO)
          error($sformatf("channel %0d seq %0d does not follow channel %0d seq %0d", channel,
                          items[channel].sequence_number, channel - 1, items[channel - 1].sequence_number));
      end
    end
    drain_and_check();
  endtask

  // Core reset
  task automatic test_reset_core();
    longint stop;

    strict_timing = 1;
    host_rate = 60;
    frame_minimum = 64;
    frame_maximum = 1518;
    background_flows = '{8, 9, 10, 11};
    write_register(ADDR_LEAD, 32'h30);
    write_register(profile_address(0), {1'b1, 7'd0, 8'hA5, 2'b00, 14'd2000});
    write_register(profile_address(1), {1'b1, 7'd0, 8'h3C, 2'b00, 14'd16383});
    wait_cycles(20);
    background = 1;

    // Traffic with random grants
    stop = cycle + 3000;
    while (cycle < stop) begin
      int channel = $urandom_range(3);
      if (channel_queue[channel].size() + grants_waiting[channel] < 3)
        offer_grant(channel, 8 + $urandom_range(3), $urandom_range(3000), time_past());
      @(posedge clk);
    end
    offer_grant(1, 9, 500, time_past());

    // Core reset with register writes
    #(period_ns * (0.1 + 0.8 * real'($urandom_range(1000)) / 1000.0));
    rst_n = 1'b0;
    clear_core_expectations();
    wait_cycles(3);
    write_register(ADDR_LEAD, 32'h28);
    write_register(profile_address(2), {1'b1, 7'd0, 8'h77, 2'b00, 14'd16383});
    wait_cycles(10);
    if (!host_tvalid || !grant_valid)
      error("host beat or grant not offered across the reset release");

    // Release just after an edge, so the next edge is the first cycle out of reset
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    core_reset_released();
    wait_core_ready();

    // Working copies after the reset
    background = 0;
    wait_host_idle();
    wait_channels_idle();
    latency_checks = 1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      queue_frame(8 + channel, 200);
      offer_grant(channel, 8 + channel, 300, time_in(8 + 3 * channel));
      offer_grant(channel, 8 + channel, 5, time_in(40));
    end
    offer_grant(0, 8, 2500, time_in(60));
    wait_channels_idle();
    if (latency_count < CHANNELS)
      error($sformatf("only %0d timed grants after the core reset", latency_count));
    drain_and_check();
  endtask

  // Register reset
  task automatic cfg_reset_pulse(int cycles_low, bit access_after);
    logic [31:0] value;
    bit read_done;

    cfg_rst_n = 1'b0;
    register_reset_asserted();
    repeat (cycles_low) @(negedge cfg_clk);

    // Offer a read in the last reset cycle and hold it into the first cycle after the release
    if (access_after)
      axil_read_start(ADDR_ID);
    @(posedge cfg_clk);
    #(period_ns * 0.3);
    cfg_rst_n = 1'b1;
    if (access_after) begin
      axil_read_finish(ADDR_ID, value, read_done);
      if (!read_done)
        error("read offered at the register reset release never completed");
      else if (value != ID_VALUE)
        error($sformatf("first read after the register reset returned 0x%08x", value));
    end
  endtask

  task automatic test_reset_cfg();
    logic [15:0] leads [4] = '{16'h40, 16'h100, 16'h80, 16'hC0};
    bit write_done;

    check_register_map();
    strict_timing = 1;
    latency_checks = 1;
    host_rate = 40;
    frame_minimum = 64;
    frame_maximum = 1200;
    background_flows = '{12, 13, 14, 15};
    background = 1;
    write_register(ADDR_LEAD, 32'(leads[0]));
    wait_cycles(100);

    for (int round = 0; round < 6; round++) begin
      // Grants due after any lead
      for (int channel = 0; channel < CHANNELS; channel++)
        offer_grant(channel, 12 + channel, $urandom_range(1500, 100),
                    tick_now() + 24'h100 + 24'(40 + 5 * channel + 30 * round % 60));

      // Reset during a lead write
      fork
        write_register(ADDR_LEAD, 32'(leads[(2 * round + 1) % 4]));
        begin
          #(period_ns * real'($urandom_range(8000)) / 1000.0);
          cfg_reset_pulse($urandom_range(6, 2), round % 2);
        end
      join
      expect_register(ADDR_LEAD, LEAD_RESET);
      wait_channels_idle();
      wait_cycles(50);

      // Settling write
      write_register(ADDR_LEAD, 32'(leads[(2 * round + 2) % 4]));
      expect_register(ADDR_LEAD, 32'(leads[(2 * round + 2) % 4]));
      wait_cycles(50);
    end

    // Write at the release
    cfg_rst_n = 1'b0;
    register_reset_asserted();
    repeat (3) @(negedge cfg_clk);
    axil_write_start(ADDR_LEAD, 32'h0000_0050, 4'hF);
    @(posedge cfg_clk);
    #(period_ns * 0.3);
    cfg_rst_n = 1'b1;
    register_lead = 32'h50;
    add_lead_option(16'h50);
    axil_write_finish(ADDR_LEAD, write_done);
    if (!write_done)
      error("write offered at the register reset release never completed");
    wait_cycles(12);
    lead_options.delete();
    lead_options.push_back(16'h50);
    expect_register(ADDR_LEAD, 32'h50);
    for (int channel = 0; channel < CHANNELS; channel++)
      offer_grant(channel, 12 + channel, 400, time_in(10 + 4 * channel));
    wait_channels_idle();
    if (latency_count < 4 * CHANNELS)
      error($sformatf("only %0d timed grants around the register resets", latency_count));
    drain_and_check();
  endtask

  // Full buffer
  task automatic test_fill_flow();
    int frame_lengths [2] = '{64, 1024};
    strict_timing = 1;
    host_rate = 100;
    foreach (frame_lengths[k]) begin
      int frame_length = frame_lengths[k];
      int flow = 5 + k;
      int frames = frame_length == 64 ? 520 : 34;
      int full_frames = frame_length == 64 ? 511 : 31;
      int free_cells;
      int quiet = 0;
      longint started = cycle;
      for (int i = 0; i < frames; i++)
        queue_frame(flow, frame_length);

      // Wait for the ingress to stop
      while (quiet < 300 && cycle - started < 20000) begin
        @(posedge clk);
        quiet = host_tready ? 0 : quiet + 1;
      end
      if (board.flows[flow].appended != full_frames * frame_length)
        error($sformatf("%0d-byte frames: %0d bytes accepted before the stop, expected %0d", frame_length,
                        board.flows[flow].appended, full_frames * frame_length));
      read_free_cells(free_cells);
      if (free_cells != 1)
        error($sformatf("%0d-byte frames: %0d cells free with the buffer full, expected 1", frame_length,
                        free_cells));

      // Grant it empty
      for (int channel = 0; channel < CHANNELS; channel++)
        offer_grant(channel, flow, 16383, time_in(6));
      wait_channels_idle();
      drain_and_check();
    end
  endtask

  // Pointer and head cases
  task automatic test_head_states();
    int first;

    ready_rate = 70;
    strict_timing = 0;
    host_rate = 30;
    frame_minimum = 64;
    frame_maximum = 512;
    background_flows = '{50, 51, 52};

    // Idle flow
    first = grant_number;
    offer_grant(1, 3, 100, time_past());
    expect_header(first, 0, 1, 0, 0);

    // Three grants on one frame
    queue_frame(4, 1500);
    wait_appended(4, 1500);
    first = grant_number;
    for (int i = 0; i < 4; i++)
      offer_grant(2, 4, i < 3 ? 508 : 100, time_past());
    expect_header(first, 0, 1, 1000, 500);
    expect_header(first + 1, 0, 0, 500, 500);
    expect_header(first + 2, 0, 0, 0, 500);
    expect_header(first + 3, 0, 1, 0, 0);

    // Cell boundary inside a frame
    queue_frame(4, 1000);
    wait_appended(4, 2500);
    first = grant_number;
    offer_grant(3, 4, 72, time_past());
    offer_grant(3, 4, 1100, time_past());
    expect_header(first, 0, 1, 936, 64);
    expect_header(first + 1, 936, 1, 0, 936);

    // Claim ending at a frame end
    queue_frame(4, 200);
    queue_frame(4, 300);
    wait_appended(4, 3000);
    first = grant_number;
    offer_grant(1, 4, 208, time_past());
    offer_grant(2, 4, 400, time_past());
    expect_header(first, 0, 1, 300, 200);
    expect_header(first + 1, 0, 1, 0, 300);

    // Frame length limit
    queue_frame(4, 2048);
    queue_frame(4, 2047);
    queue_frame(4, 3000);
    queue_frame(4, 1);
    wait_appended(4, 5048);
    if (board.frames_dropped != 2)
      error($sformatf("bench counted %0d dropped frames, expected 2", board.frames_dropped));
    first = grant_number;
    offer_grant(3, 4, 2060, time_past());
    expect_header(first, 0, 1, 0, 2048);

    // Background traffic on channel 0
    background = 1;
    for (int i = 0; i < 12; i++) begin
      offer_grant(0, 50 + i % 3, $urandom_range(1200, 8), time_past());
      wait_cycles(300);
    end
    drain_and_check();
  endtask

  // Short grants
  task automatic test_short_grants();
    int free_before;
    int free_after;
    int first;
    int short_lengths [5] = '{0, 1, 7, 8, 9};

    strict_timing = 1;
    queue_frame(9, 100);
    queue_frame(9, 200);
    queue_frame(9, 300);
    wait_appended(9, 600);
    read_free_cells(free_before);
    if (!idle_free_count(free_before + 11))
      error($sformatf("%0d cells free with 11 in use", free_before));

    first = grant_number;
    foreach (short_lengths[i])
      offer_grant(2, 9, short_lengths[i], time_past());
    wait_channels_idle();
    expect_header(first + 3, 0, 0, 600, 0);
    expect_header(first + 4, 0, 1, 599, 1);
    if (grant_by_number(first + 3).sequence_number != 0 || grant_by_number(first + 4).sequence_number != 1)
      error("8- and 9-byte grants did not take sequence numbers 0 and 1");
    wait_cycles(20);
    read_free_cells(free_after);
    if (free_after != free_before)
      error($sformatf("free cells went from %0d to %0d over the short grants", free_before, free_after));
    expect_register(short_address(2), 32'd3);

    // Rest of the flow
    first = grant_number;
    offer_grant(2, 9, 700, time_past());
    expect_header(first, 99, 1, 0, 599);
    if (grant_by_number(first).sequence_number != 2)
      error("segment after the short grants did not take sequence number 2");
    wait_cycles(20);
    read_free_cells(free_after);
    if (!idle_free_count(free_after))
      error($sformatf("%0d cells free after the flow drained", free_after));

    // Short grants on every channel
    host_rate = 50;
    frame_minimum = 64;
    frame_maximum = 800;
    background_flows = '{24, 25};
    background = 1;
    for (int i = 0; i < 24; i++) begin
      offer_grant(i % CHANNELS, 24 + i % 2, $urandom_range(12), time_past());
      offer_grant((i + 1) % CHANNELS, 24 + i % 2, $urandom_range(900, 8), time_past());
      wait_cycles(150);
    end

    // Every grant table past its wrap
    frame_maximum = 200;
    background_flows = '{26, 27, 28, 29};
    for (int i = 0; i < 300; i++)
      for (int channel = 0; channel < CHANNELS; channel++)
        offer_grant(channel, 26 + channel, $urandom_range(24), time_past());
    wait_channels_idle();
    drain_and_check();
  endtask

  // Two walks at once
  task automatic test_walk_release();
    longint target [2] = '{0, 0};
    longint goal [2] = '{19500, 10000};
    int cells = 0;
    strict_timing = 1;
    host_rate = 100;
    // The prefill is counted in cells and stops short of a full buffer, because no grant is
    // offered until the host is idle.
    for (int k = 0; k < 2; k++)
      while (target[k] < goal[k]) begin
        int length = $urandom_range(1518, 64);
        if (cells + (length + 63) / 64 > CELLS - 8)
          break;
        queue_frame(16 + k, length);
        target[k] += length;
        cells += (length + 63) / 64;
      end
    wait_host_idle();
    wait_appended(17, target[1]);
    offer_grant(0, 16, 16383, time_in(6));
    offer_grant(1, 17, 1000, time_in(6));

    // Traffic behind the walks
    frame_minimum = 64;
    frame_maximum = 1518;
    background_flows = '{16, 17};
    host_rate = 50;
    background = 1;
    for (int i = 0; i < 16; i++) begin
      offer_grant(i % CHANNELS, 16 + i % 2, $urandom_range(3000, 8), time_past());
      wait_cycles(200);
    end
    drain_and_check();
  endtask

  // Four flows
  task automatic test_four_flows();
    logic [23:0] base;
    strict_timing = 1;
    host_rate = 100;
    frame_minimum = 1500;
    frame_maximum = 1500;
    background_flows = '{0, 1, 2, 3};
    background_round_robin = 1;
    background = 1;
    wait_cycles(8);
    tready_watch = 1;
    base = tick_now();
    for (int round = 0; round < 5; round++)
      for (int channel = 0; channel < CHANNELS; channel++)
        offer_grant(channel, channel, 16383, base + 24'(lead_now()) + 24'(20 + 344 * round));
    wait_cycles(20 * 12 + 5 * 344 * 12);
    end_tready_watch();
    drain_and_check();
  endtask

  // Release timing
  task automatic test_late();
    logic [31:0] value;
    logic [31:0] late_before [CHANNELS];
    int first;
    longint written;
    segment item;

    strict_timing = 1;
    latency_checks = 1;
    host_rate = 20;
    frame_minimum = 64;
    frame_maximum = 400;
    background_flows = '{44, 45};
    for (int i = 0; i < 8; i++)
      queue_frame(21, 500);
    wait_host_idle();
    background = 1;
    wait_cycles(100);

    // Release time already passed
    first = grant_number;
    offer_grant(0, 21, 300, tick_now() + 24'(lead_now()) - 24'd50);
    wait_channels_idle();
    item = grant_by_number(first);
    if (item != null && item.first_valid_cycle - item.offered_cycle > 40)
      error($sformatf("late grant waited %0d cycles", item.first_valid_cycle - item.offered_cycle));
    expect_register(late_address(0), 32'd1);

    // Due while the builder is busy
    first = grant_number;
    offer_grant(1, 21, 3000, time_in(6));
    offer_grant(1, 21, 300, time_in(26));
    wait_channels_idle();
    item = grant_by_number(first + 1);
    if (item != null && grant_by_number(first) != null
        && item.first_valid_cycle - grant_by_number(first).byte_cycle[$] > 40)
      error($sformatf("grant behind a busy builder went %0d cycles after the builder finished",
                      item.first_valid_cycle - grant_by_number(first).byte_cycle[$]));
    expect_register(late_address(1), 32'd1);

    // Across the 24-bit wrap
    wait_cycles(50);
    timebase_jump_value = 32'h12FF_FFC0;
    timebase_jump = 1;
    wait_cycles(30);
    read_register(ADDR_TIMEBASE, value);
    if (value < 32'h12FF_FFC0 || value > timebase)
      error($sformatf("TIMEBASE reads 0x%08x after the jump to 0x12FFFFC0", value));
    first = grant_number;
    offer_grant(2, 21, 200, 24'h00_0010 + 24'(lead_now()));
    offer_grant(3, 21, 200, 24'hFF_FFF0 + 24'(lead_now()));
    wait_channels_idle();
    for (int i = 0; i < 2; i++) begin
      item = grant_by_number(first + i);
      if (item == null || item.release_edges.size() == 0)
        error($sformatf("grant %0d across the wrap was not released on time", first + i));
    end
    read_register(ADDR_TIMEBASE, value);
    if (value[31:24] != 8'h13)
      error($sformatf("TIMEBASE reads 0x%08x after the wrap", value));
    for (int channel = 0; channel < CHANNELS; channel++)
      read_register(late_address(channel), late_before[channel]);
    if (late_before[2] != 0 || late_before[3] != 0)
      error("grants across the wrap were counted late");

    // Lead raised while grants wait
    first = grant_number;
    offer_grant(0, 21, 200, time_in(200));
    offer_grant(1, 21, 200, time_in(30));
    wait_cycles(60);
    write_register(ADDR_LEAD, 32'(lead_now()) + 32'd100);
    written = cycle;
    wait_channels_idle();
    item = grant_by_number(first);
    if (item == null || item.release_edges.size() == 0)
      error("grant under the raised lead was not released on time");
    item = grant_by_number(first + 1);
    if (item != null && item.first_valid_cycle - written > 40)
      error($sformatf("grant made due by the raised lead went %0d cycles after the write",
                      item.first_valid_cycle - written));
    read_register(late_address(1), value);
    if (value != late_before[1] + 1)
      error($sformatf("LATE_1 went from %0d to %0d, expected one more", late_before[1], value));

    // Disabled channel holds its grants
    write_register(profile_address(2), {1'b0, 7'd0, 8'hFF, 2'b00, 14'd16383});
    wait_cycles(20);
    first = grant_number;
    offer_grant(2, 21, 300, time_in(3));
    offer_grant(2, 21, 5, time_in(4));
    wait_cycles(30 * 12);
    item = grant_by_number(first);
    if (item == null || item.first_valid_cycle >= 0)
      error("disabled channel sent a grant");
    expect_register(dispatched_address(2), 32'(expected_dispatched[2] - 2));
    write_register(profile_address(2), PROFILE_RESET);
    wait_channels_idle();
    read_register(late_address(2), value);
    if (value != late_before[2] + 2)
      error($sformatf("LATE_2 went from %0d to %0d, expected two more", late_before[2], value));

    // Oversize grants
    write_register(profile_address(3), {1'b1, 7'd0, 8'hFF, 2'b00, 14'd100});
    wait_cycles(20);
    offer_grant(3, 21, 100, time_past());
    offer_grant(3, 21, 101, time_past());
    offer_grant(3, 21, 3000, time_past());
    wait_channels_idle();
    expect_register(oversize_address(3), 32'd2);
    write_register(profile_address(3), PROFILE_RESET);
    drain_and_check();
  endtask

  task automatic wait_for_tick(logic [23:0] value, int limit = 20000);
    longint started = cycle;
    while (timebase[23:0] != value && cycle - started < limit)
      @(posedge clk);
  endtask

  function automatic int sequence_of(int number);
    segment item = grant_by_number(number);
    return item == null ? -1 : item.sequence_number;
  endfunction

  task automatic expect_order(int first_number, int second_number);
    int first_sequence = sequence_of(first_number);
    int second_sequence = sequence_of(second_number);
    if (second_sequence != (first_sequence + 1) % SEQUENCE_MODULO)
      error($sformatf("grant %0d took sequence number %0d, grant %0d took %0d, expected dispatch order",
                      first_number, first_sequence, second_number, second_sequence));
  endtask

  // Queue protocol cases
  task automatic test_collision();
    logic [23:0] release_at;
    int first;

    strict_timing = 1;
    host_rate = 100;

    // Frame link against a tail claim
    for (int offset = -10; offset <= 10; offset++) begin
      queue_frame(60, 64);
      wait_appended(60, board.flows[60].appended + 64);
      release_at = tick_now() + 6;
      offer_grant(0, 60, 40, release_at + 24'(lead_now()));
      offer_grant(1, 60, 72, release_at + 24'(lead_now()));
      wait_for_tick(release_at - 2);
      wait_cycles(2 * tick_cycles + offset - 5);
      queue_frame(60, 32);
      wait_channels_idle();
      wait_cycles(60);
      if (board.flows[60].depth() > 0) begin
        offer_grant(2, 60, int'(board.flows[60].depth()) + HEADER_BYTES, time_past());
        wait_channels_idle();
      end
    end

    // Claims in dispatch order
    for (int order = 0; order < 3; order++) begin
      for (int i = 0; i < 3; i++)
        queue_frame(61, 100);
      wait_appended(61, board.flows[61].appended + 300);
      first = grant_number;
      release_at = tick_now() + 6;
      offer_grant(0, 61, 108, release_at + 24'(lead_now()) + 24'(order == 1));
      offer_grant(1, 61, 108, release_at + 24'(lead_now()) + 24'(order == 2));
      wait_channels_idle();
      if (order == 1)
        expect_order(first + 1, first);
      else
        expect_order(first, first + 1);
      offer_grant(2, 61, 108, time_past());
      wait_channels_idle();
    end

    // Shared end cell
    // Channel 0 stalls while channel 1 reads and frees the rest of the cell, and the buffer is
    // kept full so that every freed cell is taken again at once.
    queue_frame(62, 1024);
    queue_frame(62, 96);
    wait_appended(62, board.flows[62].appended + 1120);
    frame_minimum = 64;
    frame_maximum = 64;
    background_flows = '{63};
    background = 1;
    wait_cycles(4500);
    first = grant_number;
    release_at = tick_now() + 6;
    hold_ready[0] = 1;
    offer_grant(0, 62, 1064, release_at + 24'(lead_now()));
    offer_grant(1, 62, 72, release_at + 24'(lead_now()));
    wait_for_tick(release_at);
    wait_cycles(2000);
    hold_ready[0] = 0;
    background = 0;
    expect_header(first, 0, 1, 64, 1056);
    expect_header(first + 1, 0, 0, 0, 64);
    drain_flows();

    // Free behind queued walks
    for (int flow = 54; flow < 57; flow++)
      queue_frame(flow, 2047);
    queue_frame(57, 96);
    wait_appended(57, board.flows[57].appended + 96);
    first = grant_number;
    release_at = tick_now() + 6;
    for (int channel = 1; channel < CHANNELS; channel++)
      offer_grant(channel, 53 + channel, 1500, release_at + 24'(lead_now()));
    offer_grant(0, 57, 72, release_at + 24'(lead_now()));
    wait_channels_idle();
    offer_grant(0, 57, 72, time_past());
    expect_header(first + 3, 0, 1, 32, 64);
    expect_header(first + 4, 32, 1, 0, 32);
    drain_flows();

    // Refused continuation
    queue_frame(58, 500);
    queue_frame(58, 500);
    wait_appended(58, board.flows[58].appended + 1000);
    first = grant_number;
    release_at = tick_now() + 6;
    hold_ready[1] = 1;
    offer_grant(1, 58, 1308, release_at + 24'(lead_now()));
    offer_grant(0, 58, 72, release_at + 24'(lead_now()) + 24'd1);
    wait_for_tick(release_at + 1);
    wait_cycles(50);
    queue_frame(58, 96);
    wait_cycles(400);
    hold_ready[1] = 0;
    expect_header(first, 0, 1, 0, 1000);
    expect_header(first + 1, 0, 1, 0, 0);
    offer_grant(2, 58, 104, time_past());
    expect_header(first + 2, 0, 1, 0, 96);
    drain_flows();

    // Append beside a claim
    for (int offset = -6; offset <= 6; offset++) begin
      release_at = tick_now() + 6;
      offer_grant(0, 59, 72, release_at + 24'(lead_now()));
      wait_for_tick(release_at - 2);
      wait_cycles(2 * tick_cycles + offset - 9);
      queue_frame(59, 64);
      wait_channels_idle();
      wait_host_idle();
      wait_cycles(60);
      if (board.flows[59].depth() > 0) begin
        offer_grant(1, 59, int'(board.flows[59].depth()) + HEADER_BYTES, time_past());
        wait_channels_idle();
      end
    end

    // Same-flow claims in one cycle
    for (int variant = 0; variant < 3; variant++) begin
      int flow = variant < 2 ? 52 : 53;
      int channels = variant == 0 ? 2 : CHANNELS;
      for (int i = 0; i < 3; i++)
        queue_frame(flow, 200);
      wait_appended(flow, board.flows[flow].appended + 600);
      first = grant_number;
      release_at = tick_now() + 6;
      for (int channel = 0; channel < channels; channel++)
        offer_grant(channel, flow, 108, release_at + 24'(lead_now()));
      if (variant == 2) begin
        frame_minimum = 8;
        frame_maximum = 8;
        background_flows = '{53};
        wait_for_tick(release_at - 1);
        background = 1;
        wait_cycles(tick_cycles + 200);
        background = 0;
      end
      wait_channels_idle();
      if (variant < 2) begin
        expect_header(first, 0, 1, 500, 100);
        expect_header(first + 1, 0, 0, 400, 100);
      end
      for (int channel = 1; channel < channels; channel++)
        expect_order(first + channel - 1, first + channel);
      drain_flows();
    end

    // Continuations on every channel
    // Each segment must pick up a frame that arrives while it pads, and must leave alone one that
    // arrives after a later grant of the flow has been dispatched on the next channel.
    for (int channel = 0; channel < CHANNELS; channel++) begin
      segment item;
      queue_frame(41, 100);
      wait_appended(41, board.flows[41].appended + 100);
      first = grant_number;
      offer_grant(channel, 41, 1600, time_past());
      item = grant_by_number(first);
      while (item == null || item.first_valid_cycle < 0) begin
        @(posedge clk);
        item = grant_by_number(first);
      end
      wait_cycles(60);
      queue_frame(41, 400);
      wait_appended(41, board.flows[41].appended + 400);
      offer_grant((channel + 1) % CHANNELS, 41, 72, time_past());
      item = grant_by_number(first + 1);
      while (item == null || item.first_valid_cycle < 0) begin
        @(posedge clk);
        item = grant_by_number(first + 1);
      end
      queue_frame(41, 64);
      wait_channels_idle();
      expect_header(first, 0, 1, 0, 500);
      drain_flows();
    end

    // Append during a walk
    for (int offset = 0; offset <= 40; offset += 4) begin
      queue_frame(51, 1500);
      wait_appended(51, board.flows[51].appended + 1500);
      first = grant_number;
      release_at = tick_now() + 6;
      offer_grant(0, 51, 1008, release_at + 24'(lead_now()));
      wait_for_tick(release_at);
      wait_cycles(offset);
      queue_frame(51, 64);
      wait_channels_idle();
      wait_host_idle();
      wait_cycles(40);
      offer_grant(1, 51, 1000, time_past());
      expect_header(first + 1, 500, 1, 0, 564);
    end
    drain_and_check();
  endtask

  // Grant behind a zero-length grant due at the same tick
  // The zero-length grant goes out first and leaves the builder idle, so the grant behind it is the
  // head grant with every release condition met and must start within the latency limit of the edge.
  task automatic test_release_gap();
    strict_timing = 1;
    for (int channel = 0; channel < CHANNELS; channel++)
      queue_frame(36 + channel, 400);
    wait_host_idle();
    wait_cycles(200);

    for (int channel = 0; channel < CHANNELS; channel++) begin
      logic [23:0] due;
      longint release_edge;
      longint waited;
      int first;
      segment item;

      due = time_in(8);
      first = grant_number;
      offer_grant(channel, 36 + channel, 0, due);
      offer_grant(channel, 36 + channel, 200, due);
      while (timebase[23:0] != release_tick(due, lead_now()))
        @(posedge clk);
      release_edge = cycle;
      wait_channels_idle();

      item = grant_by_number(first + 1);
      if (item == null || item.first_valid_cycle < 0) begin
        error($sformatf("channel %0d: grant behind the zero-length grant never started", channel));
        continue;
      end
      waited = item.first_valid_cycle - release_edge;
      $display("channel %0d: first word %0d cycles after the release edge", channel, waited);
      if (waited > latency_limit)
        error($sformatf("channel %0d: grant behind a zero-length grant started %0d cycles after its release edge, limit %0d",
                        channel, waited, latency_limit));
      wait_cycles(40);
    end

    // Run of three zero-length grants
    // The third waits for the first one's credit and is dispatched eight cycles after it, so the grant
    // behind the run starts 19 cycles after the release edge.
    begin
      logic [23:0] due;
      longint release_edge;
      longint waited;
      int first;
      segment item;

      due = time_in(16);
      first = grant_number;
      for (int i = 0; i < 3; i++)
        offer_grant(0, 36, 0, due);
      offer_grant(0, 36, 200, due);
      while (timebase[23:0] != release_tick(due, lead_now()))
        @(posedge clk);
      release_edge = cycle;
      wait_channels_idle();

      item = grant_by_number(first + 3);
      if (item == null || item.first_valid_cycle < 0) begin
        error("channel 0: grant behind three zero-length grants never started");
      end else begin
        waited = item.first_valid_cycle - release_edge;
        $display("channel 0: first word %0d cycles after the release edge behind three zero-length grants", waited);
        if (waited > 19)
          error($sformatf("channel 0: grant behind three zero-length grants started %0d cycles after its release edge, specified 19",
                          waited));
      end
    end
    drain_and_check();
  endtask

  // Slot and write pair probes
  // These read RTL hierarchy that the flat netlists do not keep, so only make sim defines
  // INTERNAL_CHECKS. A scheduler credit is a pop on its way, a grant in one of the builder's two
  // entries, or a dispatch whose report has not come back yet.
`ifdef INTERNAL_CHECKS
  function automatic int builder_grants(int channel);
    case (channel)
      0: return int'(dut.u_builder0.next_valid) + int'(dut.u_builder0.slot_valid)
                + int'(dut.u_builder0.dispatch_valid);
      1: return int'(dut.u_builder1.next_valid) + int'(dut.u_builder1.slot_valid)
                + int'(dut.u_builder1.dispatch_valid);
      2: return int'(dut.u_builder2.next_valid) + int'(dut.u_builder2.slot_valid)
                + int'(dut.u_builder2.dispatch_valid);
      default: return int'(dut.u_builder3.next_valid) + int'(dut.u_builder3.slot_valid)
                      + int'(dut.u_builder3.dispatch_valid);
    endcase
  endfunction

  function automatic bit both_entries_full(int channel);
    case (channel)
      0: return dut.u_builder0.next_valid && dut.u_builder0.slot_valid;
      1: return dut.u_builder1.next_valid && dut.u_builder1.slot_valid;
      2: return dut.u_builder2.next_valid && dut.u_builder2.slot_valid;
      default: return dut.u_builder3.next_valid && dut.u_builder3.slot_valid;
    endcase
  endfunction

  longint credit_errors;
  longint pair_errors;
  longint full_slot_cycles [CHANNELS];

  always @(posedge clk) begin
    if (monitors_on && !finished) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        int held;
        held = builder_grants(channel) + int'(dut.u_grant_sched.head_pop[channel])
               + int'(dut.u_flow_mgr.dispatch_seen[channel]) + int'(dut.u_grant_sched.report_valid[channel]);
        if (int'(dut.u_grant_sched.credit_used[channel]) != held) begin
          credit_errors++;
          if (credit_errors <= 5)
            error($sformatf("channel %0d: credit %0d taken, %0d grants held or in flight", channel,
                            dut.u_grant_sched.credit_used[channel], held));
        end
        if (both_entries_full(channel))
          full_slot_cycles[channel]++;
      end

      for (int pair = 0; pair < 4; pair++)
        if (dut.write_pair[pair] !== (dut.write_valid && (dut.write_bank[2:1] == 2'(pair)))) begin
          pair_errors++;
          if (pair_errors <= 5)
            error($sformatf("write_pair 0b%04b with write_valid %0d and write_bank %0d", dut.write_pair,
                            dut.write_valid, dut.write_bank));
        end
    end
  end

  // Faults for the probes
  initial begin
    if ($test$plusargs("break_pair") || $test$plusargs("break_credit")) begin
      wait (cycle == 3000);
      if ($test$plusargs("break_pair"))
        force dut.write_pair = 4'b0001;
      else
        force dut.u_grant_sched.credit_used = '0;
      @(posedge clk);
      #(period_ns * 0.5);
      if ($test$plusargs("break_pair"))
        release dut.write_pair;
      else
        release dut.u_grant_sched.credit_used;
    end
  end
`endif

  // Different flows dispatched in one cycle
  // The flow manager starts one operation every two cycles, so each first claim taken earlier in
  // the same cycle puts the next channel's first word two cycles later.
  task automatic test_four_dispatch();
    int first_word_cycles = 10;
    int claim_spacing = 2;

    strict_timing = 1;
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int i = 0; i < 4; i++)
        queue_frame(48 + channel, 300);
    wait_host_idle();
    wait_cycles(200);
    for (int count = 1; count <= CHANNELS; count++) begin
      logic [23:0] due;
      int first;
      longint waits [$];

      due = time_in(8);
      first = grant_number;
      for (int channel = 0; channel < count; channel++)
        offer_grant(channel, 48 + channel, 200, due);
      wait_channels_idle();
      for (int channel = 0; channel < count; channel++) begin
        segment item = grant_by_number(first + channel);
        if (item == null || item.first_valid_cycle < 0 || item.release_edges.size() == 0) begin
          error($sformatf("%0d channels due together: channel %0d gave no latency figure", count, channel));
          continue;
        end
        waits.push_back(item.first_valid_cycle - item.release_edges[0]);
        $display("%0d channels due together: channel %0d first word %0d cycles after the release edge", count,
                 channel, waits[$]);
      end
      waits.sort();
      foreach (waits[rank])
        if (waits[rank] > first_word_cycles + claim_spacing * rank)
          error($sformatf("%0d channels due together: first word %0d of the cycle came %0d cycles after the release edge, limit %0d",
                          count, rank + 1, waits[rank], first_word_cycles + claim_spacing * rank));
      wait_cycles(40);
    end
    drain_and_check();
  endtask

  // Grant behind one and behind two zero-length grants due at the same time
  // The grant behind two lands only when the first one's credit is back.
  task automatic test_zero_pair();
    int behind_two_cycles = 18;

    strict_timing = 1;
    for (int channel = 0; channel < CHANNELS; channel++)
      queue_frame(56 + channel, 1000);
    wait_host_idle();
    wait_cycles(200);
    for (int zeros = 1; zeros <= 2; zeros++)
      for (int channel = 0; channel < CHANNELS; channel++) begin
        logic [23:0] due;
        longint release_edge;
        longint waited;
        int limit;
        int first;
        segment item;

        due = time_in(8);
        first = grant_number;
        for (int i = 0; i < zeros; i++)
          offer_grant(channel, 56 + channel, 0, due);
        offer_grant(channel, 56 + channel, 200, due);
        while (timebase[23:0] != release_tick(due, lead_now()))
          @(posedge clk);
        release_edge = cycle;
        wait_channels_idle();

        item = grant_by_number(first + zeros);
        if (item == null || item.first_valid_cycle < 0) begin
          error($sformatf("channel %0d: grant behind %0d zero-length grants never started", channel, zeros));
          continue;
        end
        waited = item.first_valid_cycle - release_edge;
        limit = zeros == 1 ? latency_limit : behind_two_cycles;
        $display("channel %0d: first word %0d cycles after the release edge behind %0d zero-length grants",
                 channel, waited, zeros);
        if (waited > limit)
          error($sformatf("channel %0d: grant behind %0d zero-length grants started %0d cycles after its release edge, limit %0d",
                          channel, zeros, waited, limit));
        wait_cycles(40);
      end
    drain_and_check();
  endtask

  // Random grant bursts on all channels
  // Lengths of 0, 1 to 7, 8, 9, ordinary and oversize, due in the past, at once or within a few
  // ticks, so that both slot entries are often full.
  function automatic int stress_length();
    case ($urandom_range(9))
      0, 9: return 0;
      1: return $urandom_range(7, 1);
      2: return 8;
      3: return 9;
      8: return $urandom_range(1200, 301);
      default: return $urandom_range(600, 10);
    endcase
  endfunction

  function automatic logic [23:0] stress_due();
    case ($urandom_range(3))
      0: return time_past();
      1: return time_in(0);
      default: return time_in($urandom_range(6, 1));
    endcase
  endfunction

  // Continuations behind later grants of their flow
  // Grants of one flow with no frame queued: each segment's claim returns nothing, so a segment
  // of 9 bytes or more asks for a continuation and then pads. Later grants of the flow keep
  // coming on the other channels, released as fast as their builders allow, and every
  // continuation must still be answered, ahead of their first claims, so that the longest pause
  // inside a segment stays bounded. First channel 0 with one 16-byte grant behind 600
  // header-only grants on channels 1 to 3, then 2,500 grants of 8 to 16 bytes on all four.
  // The limit is the 18-cycle answer of a continuation and the 4 cycles from the answer to
  // the next pad word at the port.
  localparam int CONTINUATION_PAUSE_LIMIT = 22;

  function automatic int segment_pause(segment item);
    int worst = 0;
    for (int i = 4; i < item.byte_cycle.size(); i += 4)
      if (int'(item.byte_cycle[i] - item.byte_cycle[i - 4]) > worst)
        worst = int'(item.byte_cycle[i] - item.byte_cycle[i - 4]);
    return worst;
  endfunction

  // 2,500 grants of 8 to 16 bytes on all four channels, channel k taking flow 5 + (k mod flows)
  task automatic continuation_load(int flows, string figure, string what);
    int first = grant_number;
    int count = 0;
    int worst = 0;
    segment item;

    for (int k = 0; k < 2500; k++)
      offer_grant(k % CHANNELS, 5 + (k % CHANNELS) % flows, $urandom_range(16, 8), time_past());
    wait_channels_idle();
    for (int number = first; number < first + 2500; number++) begin
      item = grant_by_number(number);
      if (item == null || item.bytes.size() != item.length)
        continue;
      count++;
      if (segment_pause(item) > worst)
        worst = segment_pause(item);
    end
    $display("FIGURE %s %0d", figure, worst);
    if (count != 2500)
      error($sformatf("only %0d of 2500 grants of %s on four channels were sent whole", count, what));
    if (worst > CONTINUATION_PAUSE_LIMIT)
      error($sformatf("a segment of %s on four channels paused %0d cycles between two words, limit %0d", what, worst,
                      CONTINUATION_PAUSE_LIMIT));
  endtask

  task automatic test_continuation_wait();
    logic [23:0] due;
    int first;
    int worst;
    segment item;

    strict_timing = 1;
    due = time_in(0);
    first = grant_number;
    offer_grant(0, 5, 16, due);
    for (int k = 0; k < 600; k++)
      offer_grant(1 + k % 3, 5, 8, due);
    wait_channels_idle();
    item = grant_by_number(first);
    if (item == null || item.bytes.size() != 16) begin
      error("channel 0's 16-byte grant was not sent whole");
    end else begin
      worst = segment_pause(item);
      $display("FIGURE continuation_pause_cycles %0d", worst);
      if (worst > CONTINUATION_PAUSE_LIMIT)
        error($sformatf("channel 0's segment paused %0d cycles between two words behind later grants of its flow, limit %0d",
                        worst, CONTINUATION_PAUSE_LIMIT));
    end

    continuation_load(1, "continuation_pause_load_cycles", "one flow");

    // Four flows, one a channel, so that each continuation meets the first claims of the others
    continuation_load(CHANNELS, "continuation_pause_flows_cycles", "four flows");
    poll_every_flow();
    drain_and_check();
  endtask

  // Polls of every flow on every channel
  // Each segment starts with nothing queued for its flow, so it pads and polls, and its frame is
  // queued once the header has gone. The next poll must take the frame, since no later grant of
  // the flow is dispatched. A poll refused by mistake pads the segment to its end, which the
  // scoreboard's bound on pad words after a complete frame fails.
  task automatic poll_every_flow();
    for (int round = 0; round < FLOWS; round++) begin
      int first = grant_number;
      longint started = cycle;
      for (int channel = 0; channel < CHANNELS; channel++)
        offer_grant(channel, (round + 16 * channel) % FLOWS, 400, time_past());
      for (int channel = 0; channel < CHANNELS; channel++) begin
        segment item = grant_by_number(first + channel);
        while ((item == null || item.first_valid_cycle < 0) && cycle - started < 2000) begin
          @(posedge clk);
          item = grant_by_number(first + channel);
        end
        if (item == null || item.first_valid_cycle < 0)
          error($sformatf("poll round %0d: channel %0d never started its segment", round, channel));
      end
      for (int channel = 0; channel < CHANNELS; channel++)
        queue_frame((round + 16 * channel) % FLOWS, 60);
      wait_channels_idle();
    end
  endtask

  task automatic stress_round(int cycles);
    longint stop = cycle + cycles;
    while (cycle < stop) begin
      if ($urandom_range(15) == 0) begin
        logic [23:0] due = stress_due();
        for (int channel = 0; channel < CHANNELS; channel++)
          if (channel_queue[channel].size() + grants_waiting[channel] < 6)
            offer_grant(channel, 52 + $urandom_range(3), stress_length(), due);
      end else begin
        int channel = $urandom_range(3);
        if (channel_queue[channel].size() + grants_waiting[channel] < 5) begin
          logic [23:0] due = stress_due();
          int burst = $urandom_range(4, 1);
          for (int i = 0; i < burst; i++)
            offer_grant(channel, 52 + $urandom_range(3), stress_length(), due + 24'($urandom_range(1) * i));
        end
      end
      @(posedge clk);
    end
  endtask

  task automatic core_reset_now();
    #(period_ns * (0.1 + 0.8 * real'($urandom_range(1000)) / 1000.0));
    rst_n = 1'b0;
    clear_core_expectations();
    wait_cycles(4);
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    core_reset_released();
    wait_core_ready();
  endtask

  task automatic test_slot_stress();
    strict_timing = 1;
    host_rate = 60;
    frame_minimum = 64;
    frame_maximum = 700;
    background_flows = '{52, 53, 54, 55};
    write_register(profile_address(3), {1'b1, 7'd0, 8'h5A, 2'b00, 14'd300});
    wait_cycles(20);
    background = 1;
    stress_round(6000);

    // Core reset with both entries full, channel 1 disabled
    // The stress grants must be gone first, or a channel that is still sending them has an entry
    // in refill when the slots are checked.
    wait_channels_idle();
    write_register(profile_address(1), {1'b0, 7'd0, 8'hFF, 2'b00, 14'd16383});
    wait_cycles(20);
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int i = 0; i < 3; i++)
        offer_grant(channel, 52 + channel, 100 + 50 * i, time_in(60));
    wait_cycles(300);
`ifdef INTERNAL_CHECKS
    for (int channel = 0; channel < CHANNELS; channel++)
      if (!both_entries_full(channel))
        error($sformatf("channel %0d: slot not full at the core reset", channel));
`endif
    core_reset_now();
    write_register(profile_address(1), PROFILE_RESET);
    wait_cycles(20);
    stress_round(6000);

    // Register reset in mid-traffic, on a cfg_clk edge or between edges
    fork
      stress_round(3000);
      begin
        wait_cycles($urandom_range(2000, 200));
        if ($urandom_range(1))
          @(posedge cfg_clk);
        else
          #(period_ns * (0.1 + 0.8 * real'($urandom_range(1000)) / 1000.0));
        cfg_reset_pulse($urandom_range(6, 2), 1);
      end
    join
`ifdef INTERNAL_CHECKS
    for (int channel = 0; channel < CHANNELS; channel++) begin
      $display("channel %0d: both slot entries full in %0d cycles", channel, full_slot_cycles[channel]);
      if (full_slot_cycles[channel] == 0)
        error($sformatf("channel %0d: both slot entries never full", channel));
    end
`endif
    drain_and_check();
  endtask

  // Timebase wrap with both entries full
  task automatic test_slot_wrap();
    logic [31:0] late_before [CHANNELS];
    logic [31:0] value;
    int first;

    strict_timing = 1;
    latency_checks = 1;
    for (int channel = 0; channel < CHANNELS; channel++)
      queue_frame(60 + channel, 600);
    wait_host_idle();
    wait_cycles(100);
    timebase_jump_value = 32'h12FF_FF00;
    timebase_jump = 1;
    wait_cycles(30);
    for (int channel = 0; channel < CHANNELS; channel++)
      read_register(late_address(channel), late_before[channel]);
    first = grant_number;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      offer_grant(channel, 60 + channel, 0, 24'hFF_FFFE + 24'(lead_now()));
      offer_grant(channel, 60 + channel, 200, 24'h00_0002 + 24'(lead_now() + channel));
      offer_grant(channel, 60 + channel, 0, 24'h00_0020 + 24'(lead_now()));
      offer_grant(channel, 60 + channel, 100, 24'h00_0020 + 24'(lead_now()));
    end
    wait_channels_idle();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      segment item = grant_by_number(first + 4 * channel + 1);
      if (item == null || item.release_edges.size() == 0)
        error($sformatf("channel %0d: grant after the wrap was not released on time", channel));
      read_register(late_address(channel), value);
      if (value != late_before[channel])
        error($sformatf("LATE_%0d went from %0d to %0d across the wrap", channel, late_before[channel], value));
    end
    drain_and_check();
  endtask

  // Continuation round trip
  // Every continuation or poll is answered within 18 cycles of the builder's request. At
  // most three first claims and three other continuations go ahead of it, each start two
  // cycles after the one before, behind one operation in flight, and its own result comes
  // four cycles after its start.
`ifdef INTERNAL_CHECKS
  localparam int CONTINUATION_WAIT_LIMIT = 18;
  longint continuation_asked [CHANNELS];
  int continuation_worst;

  always @(posedge clk) begin
    if (!rst_n) begin
      foreach (continuation_asked[channel])
        continuation_asked[channel] = -1;
    end else if (monitors_on && !finished) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (dut.claim_resp_valid[channel] && continuation_asked[channel] >= 0) begin
          if (int'(cycle - continuation_asked[channel]) > continuation_worst)
            continuation_worst = int'(cycle - continuation_asked[channel]);
          continuation_asked[channel] = -1;
        end
        if (dut.claim_valid[channel])
          continuation_asked[channel] = cycle;
        if (continuation_asked[channel] >= 0 && cycle - continuation_asked[channel] == CONTINUATION_WAIT_LIMIT + 1)
          error($sformatf("channel %0d: continuation asked in cycle %0d not answered within %0d cycles", channel,
                          continuation_asked[channel], CONTINUATION_WAIT_LIMIT));
      end
    end
  end

  // Continuations ahead of first claims
  // A continuation goes ahead of an eligible first claim only once first claims have been taken at
  // three starts at which it could go, counted here apart from the flow manager's own count.
  int passes_seen [CHANNELS];

  always @(posedge clk) begin
    if (!rst_n) begin
      foreach (passes_seen[channel])
        passes_seen[channel] = 0;
    end else if (monitors_on && !finished) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (dut.u_flow_mgr.pick_claim && dut.u_flow_mgr.claim_pick[channel] && !dut.u_flow_mgr.first_waiting[channel]
            && dut.u_flow_mgr.first_eligible != 0 && passes_seen[channel] < 3)
          error($sformatf("channel %0d: continuation taken ahead of a first claim after %0d passes", channel,
                          passes_seen[channel]));
        if (dut.u_flow_mgr.pick_claim && dut.u_flow_mgr.claim_taken != 0 && dut.u_flow_mgr.continue_eligible[channel]
            && passes_seen[channel] >= 3)
          error($sformatf("channel %0d: first claim taken ahead of a continuation passed three times", channel));
        if (!dut.u_flow_mgr.continue_waiting[channel] || dut.u_flow_mgr.continue_taken[channel])
          passes_seen[channel] = 0;
        else if (dut.u_flow_mgr.claim_taken != 0 && dut.u_flow_mgr.continue_eligible[channel])
          passes_seen[channel]++;
      end
    end
  end
`endif

  // Watchdog
  initial begin
    wait (monitors_on);
    while (cycle < watchdog_cycles)
      @(posedge clk);
    error($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
    finish_run();
  end

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    $display("%0d segments checked, %0d data bytes, %0d frames appended, %0d dropped", board.segments_checked,
             board.data_bytes_checked, board.frames_appended, board.frames_dropped);
    $display("%0d pad runs followed by data, at most %0d pad words after a frame was complete",
             board.pad_runs_before_data, board.pad_words_worst);
    $display("FIGURE cycles %0d", cycle);
`ifdef INTERNAL_CHECKS
    $display("FIGURE continuation_wait_cycles %0d", continuation_worst);
`endif
    if (board.errors) begin
      for (int channel = 0; channel < CHANNELS; channel++)
        if (channel_queue[channel].size())
          $display("channel %0d: %0d grants outstanding, first is grant %0d (flow %0d, %0d bytes, %0d sent)",
                   channel, channel_queue[channel].size(), channel_queue[channel][0].number,
                   channel_queue[channel][0].flow, channel_queue[channel][0].length,
                   channel_queue[channel][0].bytes.size());
      if (grant_queue.size() || grant_current != null)
        $display("%0d grants not yet taken by the grant link", grant_queue.size() + (grant_current != null));
      $display("%0d errors", board.errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // Error limit
  always @(posedge clk)
    if (board != null && board.errors >= 20) begin
      $display("stopping after %0d errors", board.errors);
      finish_run();
    end

  // Run
  initial begin
    int seed;
    byte unsigned check_bytes[$];
    string check_string = "123456789";
    int idle_free;

    board = new();
    finished = 0;
    cycle = 0;
    monitors_on = 0;
    host_beat = 0;
    host_beat_driven = -1;
    cfg_reset_count = 0;
    tready_first_low = 0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    timebase = 32'h0100_0000;
    timebase_jump = 0;
    tick_phase = 0;
    tick_cycles = 12;
    host_tvalid = 1'b0;
    host_tdata = '0;
    host_tkeep = '0;
    host_tuser = '0;
    host_tlast = 1'b0;
    grant_valid = 1'b0;
    grant_data = '0;
    axil_awaddr = '0;
    axil_awvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    axil_araddr = '0;
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    host_current = null;
    grant_current = null;
    host_rate = 100;
    host_abort = 0;
    background = 0;
    background_next = 0;
    background_round_robin = 0;
    frame_minimum = 64;
    frame_maximum = 1518;
    host_beats = 0;
    tready_watch = 0;
    tready_low_cycles = 0;
    grant_number = 0;
    ready_rate = 100;
    strict_timing = 0;
    latency_checks = 0;
    latency_limit = 12;
    latency_worst = 0;
    latency_count = 0;
    lead_generation = 0;
    read_accept_cycle = -1;
    write_accept_cycle = -1;
    first_accept_after_reset = -1;
    accept_allowed_after = 0;
    foreach (grants_waiting[channel])
      grants_waiting[channel] = 0;
    foreach (burst_ready[channel]) begin
      burst_ready[channel] = 1'b1;
      hold_ready[channel] = 0;
    end
    register_reset_asserted();
    core_reset_released();
    clear_core_expectations();
    host_abort = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    watchdog_cycles = test_name == "workload" ? 60000 : 120000;

    // CRC-16 check value
    for (int i = 0; i < check_string.len(); i++)
      check_bytes.push_back(check_string[i]);
    if (crc16(check_bytes) != 16'h29B1)
      board.error($sformatf("CRC-16 of \"123456789\" is 0x%04x, expected 0x29B1", crc16(check_bytes)));

    // Both resets from time zero
    repeat (4) @(posedge clk);
    monitors_on = 1;
    repeat (8) @(posedge clk);
    #(period_ns * 0.2);
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
    core_reset_released();
    wait_core_ready();
    read_free_cells(idle_free);
    $display("%0d cells free after initialisation", idle_free);
    if (!idle_free_count(idle_free))
      error($sformatf("%0d cells free after initialisation, expected %0d or %0d", idle_free, CELLS - 1, CELLS));

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "bonded": test_bonded();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "fill_flow": test_fill_flow();
      "head_states": test_head_states();
      "short_grants": begin
        test_short_grants();
        test_release_gap();
        test_zero_pair();
      end
      "walk_release": test_walk_release();
      "four_flows": begin
        test_four_flows();
        test_four_dispatch();
      end
      "late": begin
        test_late();
        test_slot_wrap();
      end
      "collision": begin
        test_collision();
        test_continuation_wait();
      end
      "release_gap": test_release_gap();
      "four_dispatch": test_four_dispatch();
      "zero_pair": test_zero_pair();
      "slot_stress": test_slot_stress();
      "slot_wrap": test_slot_wrap();
      "continuation_wait": test_continuation_wait();
      default: board.error($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
