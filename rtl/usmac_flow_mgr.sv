// Flow manager. Every append, claim and walk head write is a read-modify-write of the
// flow's table row, written back three cycles after its read. Operations start two or more
// cycles apart but never exactly three, so that a read never meets a write, and the one
// result still on its way to the macro is forwarded. Claims of one flow are served in
// dispatch order, and a claim that leaves data behind locks the flow until the walk engine
// writes the new head back. The first claim of a segment is made here from the builder's
// dispatch, and every signal from a builder is registered on arrival. The registered dispatch
// also goes on to the scheduler as the release report.
module usmac_flow_mgr
  import usmac_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  output logic init_done,

  input  logic [CHANNELS-1:0][FLOW_BITS-1:0] slot_flow,
  input  logic [CHANNELS-1:0] dispatch_valid,
  input  logic [CHANNELS-1:0][FLOW_BITS-1:0] dispatch_flow,
  input  logic [CHANNELS-1:0] dispatch_header,
  input  logic [CHANNELS-1:0][15:0] dispatch_room,
  output logic [CHANNELS-1:0] dispatch_seen,

  input  logic append_valid,
  output logic append_ready,
  input  flow_t append_flow,
  input  cell_t append_first,
  input  cell_t append_last,
  input  logic [10:0] append_length,

  input  logic [CHANNELS-1:0] claim_valid,
  input  logic [CHANNELS-1:0][15:0] claim_room,
  output logic [CHANNELS-1:0] claim_resp_valid,
  output logic [15:0] claim_resp_bytes,
  output cell_t claim_resp_cell,
  output logic [5:0] claim_resp_offset,
  output logic claim_resp_sof,
  output logic [10:0] claim_resp_left,
  output logic [12:0] claim_resp_seq,
  output logic [14:0] claim_resp_depth,
  input  logic [CHANNELS-1:0] walk_busy,

  output logic frame_link_valid,
  output cell_t frame_link_tail,
  output cell_t frame_link_next,

  output logic walk_start_valid,
  output logic [CHANNEL_BITS-1:0] walk_start_channel,
  output flow_t walk_start_flow,
  output cell_t walk_start_cell,
  output logic [5:0] walk_start_offset,
  output logic walk_start_sof,
  output logic [10:0] walk_start_left,
  output logic [15:0] walk_start_bytes,

  input  logic head_write_valid,
  output logic head_write_ready,
  input  flow_t head_write_flow,
  input  cell_t head_write_cell,
  input  logic [5:0] head_write_offset,
  input  logic head_write_sof,
  input  logic [10:0] head_write_left
);

  typedef enum logic [1:0] {
    OP_APPEND,
    OP_CLAIM,
    OP_HEAD
  } op_kind_t;

  typedef struct packed {
    op_kind_t kind;
    flow_t flow;
    logic [CHANNEL_BITS-1:0] channel;
    logic continuation;
    logic [15:0] room;
    cell_t first;
    cell_t last;
    logic [10:0] length;
    logic [5:0] offset;
    logic start_of_frame;
  } operation_t;

  // Initialisation
  logic initialising;
  flow_t init_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      initialising <= 1'b1;
      init_row <= '0;
      init_done <= 1'b0;
    end else if (initialising) begin
      init_row <= init_row + 1'b1;
      if (init_row == flow_t'(FLOWS - 1)) begin
        initialising <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // Builder crossing
  // The builders sit in the south band, so nothing from them drives logic before a register
  // here. A builder holds its dispatch flow and room until its next release and its claim
  // room until its next claim, so those are sampled in every cycle. The scheduler takes its
  // release reports from dispatch_seen.
  logic [CHANNELS-1:0] header_seen;
  logic [CHANNELS-1:0] continue_seen;
  logic [CHANNELS-1:0][FLOW_BITS-1:0] channel_flow;
  logic [CHANNELS-1:0][FLOW_BITS-1:0] slot_flow_seen;
  logic [CHANNELS-1:0][15:0] first_room;
  logic [CHANNELS-1:0][15:0] continue_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatch_seen <= '0;
      header_seen <= '0;
      continue_seen <= '0;
      channel_flow <= '0;
      slot_flow_seen <= '0;
    end else begin
      dispatch_seen <= dispatch_valid;
      header_seen <= dispatch_header;
      continue_seen <= claim_valid;
      channel_flow <= dispatch_flow;
      slot_flow_seen <= slot_flow;
    end
  end

  always_ff @(posedge clk) begin
    first_room <= dispatch_room;
    continue_room <= claim_room;
  end

  // Dispatch order
  // A first claim waits from the cycle its dispatch arrives until it is taken. The order
  // among waiting first claims is the registered order with this cycle's arrivals added as
  // the youngest, lowest channel first.
  logic [CHANNELS-1:0] first_new;
  logic [CHANNELS-1:0] first_waiting;
  logic [CHANNELS-1:0] outstanding;
  logic [CHANNELS-1:0][CHANNELS-1:0] older;
  logic [CHANNELS-1:0][CHANNELS-1:0] older_now;
  logic [FLOWS-1:0][CHANNEL_BITS-1:0] newest;
  logic [CHANNELS-1:0] claim_taken;
  logic [CHANNELS-1:0] continue_taken;
  logic [CHANNELS-1:0] continue_waiting;
  logic [CHANNELS-1:0] continue_held;
  logic [CHANNELS-1:0] claim_request;
  logic [CHANNELS-1:0][15:0] request_room;

  assign first_new = dispatch_seen & header_seen;
  assign first_waiting = outstanding | first_new;
  assign continue_waiting = continue_held | continue_seen;
  assign claim_request = first_waiting | continue_waiting;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      request_room[channel] = first_waiting[channel] ? first_room[channel] : continue_room[channel];
      for (int other = 0; other < CHANNELS; other++) begin
        if (other == channel) begin
          older_now[other][channel] = 1'b0;
        end else if (first_new[channel]) begin
          older_now[other][channel] = first_new[other] ? (other < channel) : outstanding[other];
        end else begin
          older_now[other][channel] = !first_new[other] && older[other][channel];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
      older <= '0;
      continue_held <= '0;
      newest <= '0;
    end else begin
      outstanding <= first_waiting & ~claim_taken;
      older <= older_now;
      continue_held <= continue_waiting & ~continue_taken;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (dispatch_seen[channel]) newest[channel_flow[channel]] <= CHANNEL_BITS'(channel);
      end
    end
  end

  // Locks, written one cycle after the update that decides them
  logic [FLOWS-1:0] locked;
  logic lock_set;
  logic lock_clear;
  flow_t lock_flow;
  logic lock_set_delayed;
  logic lock_clear_delayed;
  flow_t lock_flow_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_set_delayed <= 1'b0;
      lock_clear_delayed <= 1'b0;
      lock_flow_delayed <= '0;
      locked <= '0;
    end else begin
      lock_set_delayed <= lock_set;
      lock_clear_delayed <= lock_clear;
      lock_flow_delayed <= lock_flow;
      if (lock_set_delayed) locked[lock_flow_delayed] <= 1'b1;
      if (lock_clear_delayed) locked[lock_flow_delayed] <= 1'b0;
    end
  end

  // Lock of each channel's claim flow, looked up a cycle ahead so that the 64-way select stays
  // off the claim pick. A first claim arrives in the cycle after its dispatch, too late for a
  // lookup of its own flow, so the flow of each builder's waiting grant is looked up as well
  // and serves in that first cycle.
  logic [FLOWS-1:0] locked_next;
  logic [CHANNELS-1:0] slot_locked;
  logic [CHANNELS-1:0] segment_locked;
  logic [CHANNELS-1:0] claim_locked;

  always_comb begin
    locked_next = locked;
    if (lock_set_delayed) locked_next[lock_flow_delayed] = 1'b1;
    if (lock_clear_delayed) locked_next[lock_flow_delayed] = 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_locked <= '0;
      segment_locked <= '0;
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        slot_locked[channel] <= locked_next[slot_flow_seen[channel]];
        segment_locked[channel] <= locked_next[channel_flow[channel]];
      end
    end
  end

  assign claim_locked = (dispatch_seen & slot_locked) | (~dispatch_seen & segment_locked);

  // Walk state of each channel as the claim pick sees it: our own walk start at once, the
  // link manager's walk_busy from a register. The end of a walk is therefore seen a cycle
  // late, which only holds a claim one cycle longer.
  logic [CHANNELS-1:0] walk_seen;
  logic [CHANNELS-1:0] walk_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_seen <= '0;
    end else begin
      walk_seen <= walk_busy;
    end
  end

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      walk_held[channel] = walk_seen[channel]
                           || (walk_start_valid && (walk_start_channel == CHANNEL_BITS'(channel)));
    end
  end

  // Pipeline stages
  logic read_valid;
  operation_t read_op;
  logic wait_valid;
  logic update_valid;
  operation_t update_op;

  // Refusals
  // A continuation whose segment has been followed by a later dispatch of its flow gets nothing
  // and changes nothing, so it is answered outside the pipeline in a cycle with no update result,
  // never behind the first claims of the later grants. A channel's flag is set by a dispatch of
  // its flow on another channel, or in the same cycle on a higher one, which is the order that
  // newest keeps. It is seen a cycle late, and a continuation that the pipeline takes meanwhile
  // is refused by the update stage.
  logic [CHANNELS-1:0] superseded;
  logic [CHANNELS-1:0] refuse_pick;
  logic refuse_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      superseded <= '0;
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        logic later;
        later = 1'b0;
        for (int other = 0; other < CHANNELS; other++) begin
          if (other != channel && dispatch_seen[other] && (channel_flow[other] == channel_flow[channel])
              && (!dispatch_seen[channel] || other > channel)) begin
            later = 1'b1;
          end
        end
        superseded[channel] <= (superseded[channel] && !dispatch_seen[channel]) || later;
      end
    end
  end

  always_comb begin
    refuse_pick = '0;
    for (int channel = CHANNELS - 1; channel >= 0; channel--) begin
      if (continue_waiting[channel] && superseded[channel] && !update_valid) begin
        refuse_pick = '0;
        refuse_pick[channel] = 1'b1;
      end
    end
  end

  assign refuse_valid = refuse_pick != '0;

  // Operation selection
  logic [CHANNELS-1:0] claim_open;
  logic [CHANNELS-1:0] first_eligible;
  logic [CHANNELS-1:0] continue_eligible;
  logic [CHANNELS-1:0] continue_aged;
  logic [CHANNELS-1:0] continue_pick;
  logic [CHANNELS-1:0] claim_pick;
  logic pick_claim;
  logic pick_head;
  logic pick_append;
  logic append_held;
  logic can_issue;
  operation_t next_op;

  // A start one cycle after the last would need a second forwarding path, and a start
  // three cycles after would read while the macro writes.
  assign can_issue = !initialising && !read_valid && !update_valid;

  // A claim whose flow may still be locked by an operation ahead of it waits a turn.
  always_comb begin
    logic waits_in_order;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      waits_in_order = 1'b0;
      for (int other = 0; other < CHANNELS; other++) begin
        if (other != channel && first_waiting[other] && older_now[other][channel]
            && (channel_flow[other] == channel_flow[channel])) begin
          waits_in_order = 1'b1;
        end
      end
      claim_open[channel] = claim_request[channel] && !walk_held[channel]
                            && !claim_locked[channel]
                            && !(lock_set_delayed && (lock_flow_delayed == channel_flow[channel]))
                            && !(wait_valid && (read_op.kind == OP_CLAIM)
                                 && (read_op.flow == channel_flow[channel]));
      first_eligible[channel] = claim_open[channel] && first_waiting[channel] && !waits_in_order;
      continue_eligible[channel] = claim_open[channel] && !first_waiting[channel]
                                   && !superseded[channel];
    end
  end

  // Continuations are taken round robin, from the channel after the last one taken. A
  // continuation that first claims have passed at three starts is aged, and then the
  // continuations go before the first claims. At most three other builders can have a first
  // claim at one edge, so grants due together are all taken before it.
  logic [CHANNEL_BITS-1:0] continue_last;
  logic [CHANNELS-1:0][1:0] continue_passes;

  always_comb begin
    int channel;
    continue_pick = '0;
    for (int step = CHANNELS; step >= 1; step--) begin
      channel = (int'(continue_last) + step) % CHANNELS;
      if (continue_eligible[channel]) begin
        continue_pick = '0;
        continue_pick[channel] = 1'b1;
      end
    end
    for (int index = 0; index < CHANNELS; index++) begin
      continue_aged[index] = continue_passes[index] == 2'd3;
    end
  end

  // Oldest first claim, unless an aged continuation can go; else the next continuation
  always_comb begin
    logic older_waiting;
    claim_pick = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      older_waiting = 1'b0;
      for (int other = 0; other < CHANNELS; other++) begin
        if (other != channel && first_eligible[other] && older_now[other][channel]) older_waiting = 1'b1;
      end
      claim_pick[channel] = first_eligible[channel] && !older_waiting;
    end
    if ((first_eligible == '0) || ((continue_eligible & continue_aged) != '0)) begin
      claim_pick = continue_pick;
    end
  end

  assign pick_claim = can_issue && (claim_pick != '0);
  assign pick_head = can_issue && !pick_claim && head_write_valid;
  assign pick_append = can_issue && !pick_claim && !pick_head && append_held;

  assign claim_taken = pick_claim ? (claim_pick & first_waiting) : '0;
  assign continue_taken = (pick_claim ? (claim_pick & ~first_waiting) : '0) | refuse_pick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      continue_last <= '0;
      continue_passes <= '0;
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (continue_taken[channel] && !refuse_pick[channel]) continue_last <= CHANNEL_BITS'(channel);
        if (!continue_waiting[channel] || continue_taken[channel]) begin
          continue_passes[channel] <= '0;
        end else if ((claim_taken != '0) && continue_eligible[channel]
                     && (continue_passes[channel] != 2'd3)) begin
          continue_passes[channel] <= continue_passes[channel] + 2'd1;
        end
      end
    end
  end

  assign head_write_ready = pick_head;

  // Append slot
  // The ingress hands each append to a register here, and append_ready is only "slot
  // empty", so the claim pick does not reach into the ingress queue in the same cycle.
  // One append every two cycles is all the pipeline can start anyway.
  flow_t held_flow;
  cell_t held_first;
  cell_t held_last;
  logic [10:0] held_length;

  assign append_ready = !append_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      append_held <= 1'b0;
    end else if (append_valid && !append_held) begin
      append_held <= 1'b1;
    end else if (pick_append) begin
      append_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (append_valid && !append_held) begin
      held_flow <= append_flow;
      held_first <= append_first;
      held_last <= append_last;
      held_length <= append_length;
    end
  end

  always_comb begin
    next_op = '0;
    if (pick_claim) begin
      next_op.kind = OP_CLAIM;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (claim_pick[channel]) begin
          next_op.channel = CHANNEL_BITS'(channel);
          next_op.flow = channel_flow[channel];
          next_op.continuation = !first_waiting[channel];
          next_op.room = request_room[channel];
        end
      end
    end else if (pick_head) begin
      next_op.kind = OP_HEAD;
      next_op.flow = head_write_flow;
      next_op.first = head_write_cell;
      next_op.offset = head_write_offset;
      next_op.start_of_frame = head_write_sof;
      next_op.length = head_write_left;
    end else begin
      next_op.kind = OP_APPEND;
      next_op.flow = held_flow;
      next_op.first = held_first;
      next_op.last = held_last;
      next_op.length = held_length;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      wait_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      read_valid <= pick_claim || pick_head || pick_append;
      wait_valid <= read_valid;
      update_valid <= wait_valid;
    end
  end

  // An operation stays in read_op for its read and wait cycles, since the next one starts
  // two cycles later.
  always_ff @(posedge clk) begin
    if (pick_claim || pick_head || pick_append) read_op <= next_op;
    if (wait_valid) update_op <= read_op;
  end

  // Flow table
  logic table_request;
  logic table_write;
  flow_t table_address;
  flow_entry_t table_write_data;
  flow_entry_t table_read_data;
  logic write_pending;
  flow_entry_t last_row;
  flow_t last_flow;
  logic last_valid;

  assign table_request = initialising || write_pending || read_valid;
  assign table_write = initialising || write_pending;
  assign table_address = initialising ? init_row : (write_pending ? last_flow : read_op.flow);
  assign table_write_data = initialising ? '0 : last_row;

  usmac_sram_flow u_flow_table (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .request(table_request),
    .write(table_write),
    .address(table_address),
    .write_data(table_write_data),
    .bit_mask('1),
    .read_data(table_read_data)
  );

  // Row update
  flow_entry_t row;
  flow_entry_t new_row;
  logic [15:0] depth;
  logic room_short;
  logic [15:0] claim_bytes;
  logic [14:0] depth_after;
  logic [14:0] depth_left;
  logic granted;
  logic needs_walk;
  logic bypass;

  // The row read two cycles ago misses a write that is still on its way to the macro. The
  // flow compare is made in stage 2 against the result that stage 3 will hold as last_row,
  // so only the row select is left in the update cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass <= 1'b0;
    end else if (wait_valid) begin
      bypass <= update_valid ? (update_op.flow == read_op.flow)
                             : (last_valid && (last_flow == read_op.flow));
    end
  end

  assign row = bypass ? last_row : table_read_data;
  assign depth = {1'b0, row.depth};

  // A continuation gets nothing once a later grant of the flow has been dispatched. A dispatch
  // that arrived in this cycle is not yet in newest.
  logic [CHANNEL_BITS-1:0] newest_channel;

  always_comb begin
    newest_channel = newest[update_op.flow];
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (dispatch_seen[channel] && (channel_flow[channel] == update_op.flow)) begin
        newest_channel = CHANNEL_BITS'(channel);
      end
    end
  end

  assign granted = !update_op.continuation || (newest_channel == update_op.channel);

  // Claim arithmetic
  assign depth_left = row.depth - update_op.room[14:0];
  assign room_short = update_op.room < depth;
  assign claim_bytes = !granted ? 16'd0 : (room_short ? update_op.room : depth);
  assign depth_after = !granted ? row.depth : (room_short ? depth_left : 15'd0);
  assign needs_walk = (update_op.kind == OP_CLAIM) && granted && room_short && (update_op.room != '0);

  always_comb begin
    new_row = row;
    case (update_op.kind)
      OP_APPEND: begin
        if (row.depth == '0) begin
          new_row.head = update_op.first;
          new_row.offset = '0;
          new_row.start_of_frame = 1'b1;
          new_row.left = update_op.length;
        end
        new_row.tail = update_op.last;
        new_row.depth = row.depth + {4'd0, update_op.length};
      end
      OP_CLAIM: begin
        new_row.depth = depth_after;
        if (!update_op.continuation) new_row.seq_number = row.seq_number + 13'd1;
      end
      default: begin
        new_row.head = update_op.first;
        new_row.offset = update_op.offset;
        new_row.start_of_frame = update_op.start_of_frame;
        new_row.left = update_op.length;
      end
    endcase
  end

  assign lock_set = update_valid && needs_walk;
  assign lock_clear = update_valid && (update_op.kind == OP_HEAD);
  assign lock_flow = update_op.flow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      write_pending <= update_valid;
      if (update_valid) last_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      last_row <= new_row;
      last_flow <= update_op.flow;
    end
  end

  // A claim never exceeds the 15-bit depth, so the top bit of its byte count is not stored.
  logic [14:0] claim_count;

  assign claim_resp_bytes = {1'b0, claim_count};

  // The walk starts from the head that the claim response carries
  assign walk_start_cell = claim_resp_cell;
  assign walk_start_offset = claim_resp_offset;
  assign walk_start_sof = claim_resp_sof;
  assign walk_start_left = claim_resp_left;
  assign walk_start_bytes = claim_resp_bytes;

  // Results. The frame link leaves with the result and has first use of link RAM port B,
  // so it is written before any claim that sees the new depth can read the old tail.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_resp_valid <= '0;
      walk_start_valid <= 1'b0;
      frame_link_valid <= 1'b0;
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        claim_resp_valid[channel] <= (update_valid && (update_op.kind == OP_CLAIM)
                                      && (update_op.channel == CHANNEL_BITS'(channel)))
                                     || refuse_pick[channel];
      end
      walk_start_valid <= update_valid && needs_walk;
      frame_link_valid <= update_valid && (update_op.kind == OP_APPEND) && (row.depth != '0);
    end
  end

  // A refusal comes only in a cycle with no update result, and the builder reads nothing but
  // the byte count of an empty continuation.
  always_ff @(posedge clk) begin
    if (refuse_valid) claim_count <= '0;
    if (update_valid) begin
      claim_count <= claim_bytes[14:0];
      claim_resp_cell <= row.head;
      claim_resp_offset <= row.offset;
      claim_resp_sof <= row.start_of_frame || (row.depth == '0);
      claim_resp_left <= row.left;
      claim_resp_seq <= row.seq_number;
      claim_resp_depth <= depth_after;

      walk_start_channel <= update_op.channel;
      walk_start_flow <= update_op.flow;

      frame_link_tail <= row.tail;
      frame_link_next <= update_op.first;
    end
  end

endmodule
