// Grant scheduler. Each channel's head grant moves into a two-grant slot beside its builder
// as soon as an entry is free, and the builder releases it there against its own timebase
// sample. Each release comes back as a report, taken from the flow manager's register of the
// dispatch, with the builder's late, short and oversize flags. The report returns the entry's
// credit and drives the counters here. The dispatch lead and profiles are kept as working
// copies in this clock domain, which load three cycles after a register write if the register
// domain stays out of reset, and which reload after every core reset.
module usmac_grant_sched
  import usmac_pkg::LEAD_RESET, usmac_pkg::MAX_BURST_RESET, usmac_pkg::PAD_BYTE_RESET;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_rst_n_pin,
  input  logic             test_mode,

  input  logic [31:0]      timebase,
  output logic [31:0]      timebase_sample,

  input  logic [3:0]       head_valid,
  output logic [3:0]       head_pop,

  input  logic [3:0]       dispatch_seen,
  input  logic [3:0]       dispatch_late,
  input  logic [3:0]       dispatch_short,
  input  logic [3:0]       dispatch_oversize,

  input  logic [15:0]      lead_value,
  input  logic [3:0][31:0] profile_value,
  input  logic [4:0]       copy_strobe,
  output logic             copies_loaded,
  output logic [15:0]      lead,
  output logic [3:0]       channel_enable,
  output logic [3:0][13:0] max_burst,
  output logic [3:0][7:0]  pad_byte,

  output logic [3:0][31:0] dispatched_count,
  output logic [3:0][31:0] late_count,
  output logic [3:0][31:0] short_count,
  output logic [3:0][31:0] oversize_count
);

  // Profile fields
  logic [3:0]  profile_enable;
  logic [6:0]  unused_profile_high [4];
  logic [7:0]  profile_pad_byte [4];
  logic [1:0]  unused_profile_low [4];
  logic [13:0] profile_max_burst [4];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      {profile_enable[n], unused_profile_high[n], profile_pad_byte[n], unused_profile_low[n], profile_max_burst[n]} = profile_value[n];
    end
  end

  // Register domain state seen from clk
  logic cfg_rst_sync_n;
  logic cfg_up;

  usmac_reset_sync u_cfg_reset_sync (
    .clk       (clk),
    .rst_n_in  (cfg_rst_n_pin),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_sync_n)
  );

  // The synchroniser output falls asynchronously, so it is registered again before it
  // qualifies any load.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_up <= 1'b0;
    end else begin
      cfg_up <= cfg_rst_sync_n;
    end
  end

  // Staging of register writes
  logic        reload_request;
  logic [4:0]  capture;
  logic [4:0]  strobe_stage;
  logic [4:0]  strobe_delay1;
  logic [4:0]  strobe_delay2;
  logic [4:0]  copy_load;
  logic [4:0]  reload_wait;
  logic [15:0] lead_stage;
  logic [13:0] max_burst_stage [4];
  logic [7:0]  pad_stage [4];
  logic [3:0]  enable_stage;

  assign capture = copy_strobe | {5{reload_request}};

  // A capture that the register reset may have corrupted shows as cfg_up low one cycle
  // later, so a load checks cfg_up over the last two cycles and waits while a newer
  // capture of the same register is still that fresh. The newer capture loads itself.
  assign copy_load = strobe_delay2 & ~strobe_stage & {5{cfg_up}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_request <= 1'b1;
      strobe_stage   <= 5'd0;
      strobe_delay1  <= 5'd0;
      strobe_delay2  <= 5'd0;
      reload_wait    <= 5'h1F;
      copies_loaded  <= 1'b0;
    end else begin
      reload_request <= 1'b0;
      strobe_stage   <= capture;
      strobe_delay1  <= strobe_stage;
      strobe_delay2  <= strobe_delay1 & {5{cfg_up}};

      // With the register domain in reset the copies keep their reset values
      if (!reload_request && !cfg_up) begin
        reload_wait <= 5'd0;
      end else begin
        reload_wait <= reload_wait & ~copy_load;
      end

      copies_loaded <= reload_wait == 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture[0]) begin
      lead_stage <= lead_value;
    end
    for (int n = 0; n < 4; n++) begin
      if (capture[n + 1]) begin
        max_burst_stage[n] <= profile_max_burst[n];
        pad_stage[n]       <= profile_pad_byte[n];
        enable_stage[n]    <= profile_enable[n];
      end
    end
  end

  // Working copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead           <= LEAD_RESET;
      channel_enable <= 4'hF;
      for (int n = 0; n < 4; n++) begin
        max_burst[n] <= MAX_BURST_RESET;
        pad_byte[n]  <= PAD_BYTE_RESET;
      end
    end else begin
      if (copy_load[0]) begin
        lead <= lead_stage;
      end
      for (int n = 0; n < 4; n++) begin
        if (copy_load[n + 1]) begin
          max_burst[n]      <= max_burst_stage[n];
          pad_byte[n]       <= pad_stage[n];
          channel_enable[n] <= enable_stage[n];
        end
      end
    end
  end

  // Register file sample of the timebase. The builders take their own samples for release.
  always_ff @(posedge clk) begin
    timebase_sample <= timebase;
  end

  // Handover to the builder slots
  // Each builder holds two grants, so a channel has a credit of two, taken at the pop and
  // returned when the release report has been registered here. The next grant therefore
  // reaches the builder while the one before it still waits. The intake's head moves a cycle
  // after the pop, so no pop follows the one before it directly.
  logic [3:0][1:0] credit_used;
  logic [3:0] handover;
  logic [3:0] report_valid;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      handover[n] = head_valid[n] && !head_pop[n] && (credit_used[n] != 2'd2);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_pop    <= 4'd0;
      credit_used <= '0;
    end else begin
      head_pop <= handover;
      for (int n = 0; n < 4; n++) begin
        credit_used[n] <= credit_used[n] + {1'b0, handover[n]} - {1'b0, report_valid[n]};
      end
    end
  end

  // Release reports
  // The report is the flow manager's dispatch_seen registered again here, not a second
  // register on the builder's dispatch_valid. Two such registers would be one function, and
  // synthesis kept a single flop for both the claim pick and this report. The flags come
  // straight from the builder and wait one cycle to stay in step with the report.
  logic [3:0] flag_late;
  logic [3:0] flag_short;
  logic [3:0] flag_oversize;
  logic [3:0] report_late;
  logic [3:0] report_short;
  logic [3:0] report_oversize;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_late       <= 4'd0;
      flag_short      <= 4'd0;
      flag_oversize   <= 4'd0;
      report_valid    <= 4'd0;
      report_late     <= 4'd0;
      report_short    <= 4'd0;
      report_oversize <= 4'd0;
    end else begin
      flag_late       <= dispatch_late;
      flag_short      <= dispatch_short;
      flag_oversize   <= dispatch_oversize;
      report_valid    <= dispatch_seen;
      report_late     <= flag_late;
      report_short    <= flag_short;
      report_oversize <= flag_oversize;
    end
  end

  // Counters
  logic [31:0] dispatched [4];
  logic [31:0] late [4];
  logic [31:0] short [4];
  logic [31:0] oversized [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 4; n++) begin
        dispatched[n] <= 32'd0;
        late[n]       <= 32'd0;
        short[n]      <= 32'd0;
        oversized[n]  <= 32'd0;
      end
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (report_valid[n]) begin
          dispatched[n] <= dispatched[n] + 32'd1;
        end
        if (report_late[n]) begin
          late[n] <= late[n] + 32'd1;
        end
        if (report_short[n]) begin
          short[n] <= short[n] + 32'd1;
        end
        if (report_oversize[n]) begin
          oversized[n] <= oversized[n] + 32'd1;
        end
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      dispatched_count[n] = dispatched[n];
      late_count[n]       = late[n];
      short_count[n]      = short[n];
      oversize_count[n]   = oversized[n];
    end
  end

endmodule
