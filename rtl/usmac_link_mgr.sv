// Link manager. Port A of the link RAM reads descriptors for the builders, the walk engine
// and the free-list prefetch, and port B writes descriptors, frame links and free-list
// links. Free cells form a linked list through their next fields, built after reset. The
// walk engine keeps one context per builder and steps a claimed span two cycles a cell to
// find the flow's new head, which goes back to the flow manager.
module usmac_link_mgr
  import usmac_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  output logic init_done,
  output logic [9:0] free_cells,

  output logic alloc_valid,
  output cell_t alloc_cell,
  input  logic alloc_take,

  input  logic link_valid,
  output logic link_ready,
  input  logic link_release,
  input  cell_t link_cell,
  input  logic [31:0] link_data,

  input  logic frame_link_valid,
  input  cell_t frame_link_tail,
  input  cell_t frame_link_next,

  input  logic walk_start_valid,
  input  logic [CHANNEL_BITS-1:0] walk_start_channel,
  input  flow_t walk_start_flow,
  input  cell_t walk_start_cell,
  input  logic [5:0] walk_start_offset,
  input  logic walk_start_sof,
  input  logic [10:0] walk_start_left,
  input  logic [15:0] walk_start_bytes,

  output logic head_write_valid,
  input  logic head_write_ready,
  output flow_t head_write_flow,
  output cell_t head_write_cell,
  output logic [5:0] head_write_offset,
  output logic head_write_sof,
  output logic [10:0] head_write_left,
  output logic [CHANNELS-1:0] walk_busy,

  input  logic [CHANNELS-1:0] desc_valid,
  output logic [CHANNELS-1:0] desc_ready,
  input  logic [CHANNELS-1:0][CELL_BITS-1:0] desc_cell,
  output logic [CHANNELS-1:0] desc_resp_valid,
  output logic [CHANNELS-1:0][31:0] desc_resp_data,

  input  logic [CHANNELS-1:0] free_valid,
  output logic [CHANNELS-1:0] free_ready,
  input  logic [CHANNELS-1:0][CELL_BITS-1:0] free_cell,
  input  logic [CHANNELS-1:0] end_cell_valid,
  input  logic [CHANNELS-1:0][CELL_BITS-1:0] end_cell,
  input  logic [CHANNELS-1:0] builder_idle
);

  localparam int DEFERRED = 4;

  // The descriptor's reserved top nibble is neither written nor read.
  localparam int LINK_BITS = 28;

  // Link RAM ports
  logic read_request;
  cell_t read_address;
  logic [LINK_BITS-1:0] read_word;
  descriptor_t read_data;
  logic write_request;
  cell_t write_address;
  logic [LINK_BITS-1:0] write_data;
  logic write_whole;
  logic [LINK_BITS-1:0] write_mask;
  logic link_clock_enable;

  // A link write changes only the next field, every other write the whole word
  assign write_mask = {{(LINK_BITS - CELL_BITS){write_whole}}, {CELL_BITS{1'b1}}};
  assign read_data = descriptor_t'({4'd0, read_word});

  usmac_sram_link u_link_ram (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .clock_enable(link_clock_enable),
    .read_request(read_request),
    .read_address(read_address),
    .read_data(read_word),
    .write_request(write_request),
    .write_address(write_address),
    .write_data(write_data),
    .bit_mask(write_mask)
  );

  // Initialisation
  logic initialising;
  cell_t init_cell;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      initialising <= 1'b1;
      init_cell <= '0;
      init_done <= 1'b0;
    end else if (initialising) begin
      init_cell <= init_cell + 1'b1;
      if (init_cell == cell_t'(CELLS - 1)) begin
        initialising <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // Free list state
  cell_t free_head;
  cell_t free_tail;
  cell_t head_next;
  cell_t second_next;
  logic [1:0] known;
  logic prefetch_busy;
  logic prefetch_target;

  // The list head and up to two successors are kept in registers, so the ingress can take
  // two cells in a row. A cell's successor is only defined once a later cell is on the
  // list, hence the count checks.
  assign alloc_valid = init_done && (known != 2'd0) && (free_cells >= 10'd2);
  assign alloc_cell = free_head;

  // Deferred releases of shared cells
  logic [DEFERRED-1:0] deferred_valid;
  logic [DEFERRED-1:0][CELL_BITS-1:0] deferred_cell;
  logic [DEFERRED-1:0] deferred_clear;

  function automatic logic published(input cell_t cell_number,
                                     input logic [2*CHANNELS-1:0] publisher_valid,
                                     input logic [2*CHANNELS-1:0][CELL_BITS-1:0] publisher_cell);
    logic hit;
    hit = 1'b0;
    for (int channel = 0; channel < 2 * CHANNELS; channel++) begin
      if (publisher_valid[channel] && (publisher_cell[channel] == cell_number)) hit = 1'b1;
    end
    return hit;
  endfunction

  // A builder publishes its end cell only once it has fetched that cell's descriptor,
  // which can be long after a later segment of the flow has read and released the cell.
  // The walk therefore holds the cell in which a segment ends from the end of the walk
  // until that builder goes idle.
  logic [CHANNELS-1:0] walk_end_valid;
  logic [CHANNELS-1:0][CELL_BITS-1:0] walk_end_cell;
  logic [CHANNELS-1:0] end_seen_valid;
  logic [CHANNELS-1:0][CELL_BITS-1:0] end_seen_cell;
  logic [2*CHANNELS-1:0] protect_valid;
  logic [2*CHANNELS-1:0][CELL_BITS-1:0] protect_cell;

  // We compare against a registered copy of each builder's end cell, so the compare stays
  // inside this unit. The copy rises a cycle late, which is safe because the walk's hold
  // already names the cell from the head write on, and no other builder can release it
  // before its own claim of the flow, which waits for that head write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_seen_valid <= '0;
      end_seen_cell <= '0;
    end else begin
      end_seen_valid <= end_cell_valid;
      end_seen_cell <= end_cell;
    end
  end

  assign protect_valid = {walk_end_valid, end_seen_valid};
  assign protect_cell = {walk_end_cell, end_seen_cell};

  // Release slots
  // Each builder's release lands in its own slot and free_ready is just "slot empty", so
  // that no compare or port choice reaches back into the builder in the same cycle. A slot
  // waits while its builder's walk is busy, which keeps the walk rule at the free list
  // although the slot adds a cycle.
  logic [CHANNELS-1:0] slot_valid;
  logic [CHANNELS-1:0][CELL_BITS-1:0] slot_cell;
  logic [CHANNELS-1:0] slot_ready;

  assign free_ready = ~slot_valid;
  assign slot_ready = slot_valid & ~walk_busy;

  // Port B selection: initialisation, frame link, ingress, release register.
  // The frame link must never wait, because the flow manager already shows the new depth.
  // Deferred and slot releases first meet in the release register, so their choice and the
  // port choice fall in different cycles.
  logic pick_link;
  logic release_valid;
  cell_t release_cell;
  logic release_go;
  logic pick_deferred;
  logic [DEFERRED-1:0] deferred_pick;
  logic [CHANNELS-1:0] free_pick;
  logic [CHANNEL_BITS-1:0] free_last;
  logic [CHANNELS-1:0] free_shared;
  logic [DEFERRED-1:0] deferred_empty_pick;
  logic [DEFERRED-1:0] deferred_load;
  logic port_free;
  logic push;
  cell_t push_first;
  cell_t push_last;
  logic [9:0] push_count;

  assign port_free = !initialising && !frame_link_valid;
  assign pick_link = port_free && link_valid;

  always_comb begin
    deferred_pick = '0;
    for (int slot = DEFERRED - 1; slot >= 0; slot--) begin
      if (deferred_clear[slot]) begin
        deferred_pick = '0;
        deferred_pick[slot] = 1'b1;
      end
    end
  end

  // The register only loads when empty, so the ingress queue state stays out of the
  // release choice. One release every two cycles is far more than four builders free.
  assign release_go = port_free && !link_valid && release_valid;
  assign pick_deferred = !release_valid && (deferred_pick != '0);

  // A release of a cell that another builder still publishes goes to a free deferred slot
  // and does not need the port.
  //
  // Both compares are registered, so a slot or deferred cell is judged on the protection
  // of the cycle before. That is safe in both directions: a cell stays protected a cycle
  // longer, and no protection can newly appear on a cell once its last reader releases it
  // (the hold was set at the head write, before that reader could claim the cell).
  always_ff @(posedge clk or negedge rst_n) begin
    logic [2*CHANNELS-1:0] others;
    if (!rst_n) begin
      free_shared <= '0;
      deferred_clear <= '0;
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        others = protect_valid;
        others[channel] = 1'b0;
        others[CHANNELS+channel] = 1'b0;
        free_shared[channel] <= published(slot_valid[channel] ? slot_cell[channel] : free_cell[channel],
                                          others, protect_cell);
      end
      for (int slot = 0; slot < DEFERRED; slot++) begin
        deferred_clear[slot] <= deferred_valid[slot] && !deferred_load[slot]
                                && !(pick_deferred && deferred_pick[slot])
                                && !published(deferred_cell[slot], protect_valid, protect_cell);
      end
    end
  end

  always_comb begin
    deferred_empty_pick = '0;
    for (int slot = DEFERRED - 1; slot >= 0; slot--) begin
      if (!deferred_valid[slot]) begin
        deferred_empty_pick = '0;
        deferred_empty_pick[slot] = 1'b1;
      end
    end
  end

  assign deferred_load = ((free_pick & free_shared) != '0) ? deferred_empty_pick : '0;

  always_comb begin
    logic [CHANNELS-1:0] request;
    logic [CHANNEL_BITS-1:0] candidate;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      request[channel] = slot_ready[channel]
                         && (free_shared[channel] ? (deferred_empty_pick != '0)
                                                  : (!release_valid && !pick_deferred));
    end
    free_pick = '0;
    for (int step = CHANNELS; step >= 1; step--) begin
      candidate = free_last + CHANNEL_BITS'(step);
      if (request[candidate]) begin
        free_pick = '0;
        free_pick[candidate] = 1'b1;
      end
    end
  end

  assign link_ready = pick_link;

  always_comb begin
    push = 1'b0;
    push_first = '0;
    push_last = '0;
    push_count = 10'd1;
    if (pick_link && link_release) begin
      push = 1'b1;
      push_first = link_cell;
      push_last = link_data[8:0];
      push_count = link_data[18:9];
    end else if (release_go) begin
      push = 1'b1;
      push_first = release_cell;
      push_last = release_cell;
    end
  end

  // Release register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_cell <= '0;
    end else if (pick_deferred) begin
      release_valid <= 1'b1;
      for (int slot = 0; slot < DEFERRED; slot++) begin
        if (deferred_pick[slot]) release_cell <= deferred_cell[slot];
      end
    end else if ((free_pick & ~free_shared) != '0) begin
      release_valid <= 1'b1;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (free_pick[channel]) release_cell <= slot_cell[channel];
      end
    end else if (release_go) begin
      release_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_cell <= '0;
      deferred_valid <= '0;
      deferred_cell <= '0;
      free_last <= '0;
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (free_valid[channel] && !slot_valid[channel]) begin
          slot_valid[channel] <= 1'b1;
          slot_cell[channel] <= free_cell[channel];
        end else if (free_pick[channel]) begin
          slot_valid[channel] <= 1'b0;
        end
      end

      if (pick_deferred) deferred_valid <= deferred_valid & ~deferred_pick;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (free_pick[channel]) begin
          free_last <= CHANNEL_BITS'(channel);
          if (free_shared[channel]) begin
            for (int slot = 0; slot < DEFERRED; slot++) begin
              if (deferred_empty_pick[slot]) begin
                deferred_valid[slot] <= 1'b1;
                deferred_cell[slot] <= slot_cell[channel];
              end
            end
          end
        end
      end
    end
  end

  // Port B register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_request <= 1'b0;
    end else begin
      write_request <= initialising || frame_link_valid || pick_link || push;
    end
  end

  always_ff @(posedge clk) begin
    if (initialising) begin
      write_address <= init_cell;
      write_data <= {19'd0, init_cell + 1'b1};
      write_whole <= 1'b0;
    end else if (frame_link_valid) begin
      write_address <= frame_link_tail;
      write_data <= {19'd0, frame_link_next};
      write_whole <= 1'b0;
    end else if (push) begin
      write_address <= free_tail;
      write_data <= {19'd0, push_first};
      write_whole <= 1'b0;
    end else begin
      write_address <= link_cell;
      write_data <= link_data[LINK_BITS-1:0];
      write_whole <= 1'b1;
    end
  end

  // Free list update
  // The ingress decides its take late in the cycle, so both counts are formed before it
  // and the take only selects one.
  logic [9:0] free_cells_pushed;
  logic [9:0] free_cells_taken;

  assign free_cells_pushed = free_cells + (push ? push_count : 10'd0);
  assign free_cells_taken = free_cells_pushed - 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_head <= '0;
      free_tail <= cell_t'(CELLS - 1);
      free_cells <= 10'(CELLS);
    end else begin
      if (alloc_take) free_head <= head_next;
      if (push) free_tail <= push_last;
      free_cells <= alloc_take ? free_cells_taken : free_cells_pushed;
    end
  end

  // Port A
  typedef enum logic [1:0] {
    READ_WALK,
    READ_BUILDER,
    READ_PREFETCH
  } read_kind_t;

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_WANT,
    WALK_WAIT,
    WALK_DONE
  } walk_state_t;

  walk_state_t [CHANNELS-1:0] walk_state;
  logic [CHANNELS-1:0][CELL_BITS-1:0] walk_cell;
  logic [CHANNELS-1:0][5:0] walk_offset;
  logic [CHANNELS-1:0] walk_sof;
  logic [CHANNELS-1:0][10:0] walk_left;
  logic [CHANNELS-1:0][14:0] walk_remaining;
  logic [CHANNELS-1:0][FLOW_BITS-1:0] walk_flow;

  logic tag_valid;
  read_kind_t tag_kind;
  logic [CHANNEL_BITS-1:0] tag_owner;
  logic data_valid;
  read_kind_t data_kind;
  logic [CHANNEL_BITS-1:0] data_owner;

  // Walk step on the descriptor that arrives this cycle. The walking context is known a
  // cycle ahead, so its fields are copied then to keep the selection off the step path.
  logic step_sof;
  logic [10:0] step_left_in;
  logic step_active;
  logic [6:0] step_avail;
  logic [14:0] step_remaining;
  logic step_inside;
  logic [14:0] remaining_after;
  logic [10:0] left_after;
  logic step_continue;

  // Everything that does not depend on the descriptor is prepared with the copy, so the
  // step itself is one 7-bit add, short compares and subtracts side by side.
  logic [6:0] step_base;
  logic step_small;
  logic [10:0] step_left_inside;

  assign step_active = data_valid && (data_kind == READ_WALK);
  assign step_avail = {1'b0, read_data.count_minus_one} + step_base;
  assign step_inside = step_small && (step_remaining[6:0] < step_avail);
  assign remaining_after = step_remaining - {8'd0, step_avail};
  assign left_after = step_sof ? read_data.frame_length - {4'd0, step_avail}
                               : step_left_in - {4'd0, step_avail};
  assign step_continue = step_active && !step_inside
                         && (!step_small || (step_remaining[6:0] != step_avail) || read_data.end_of_frame);

  always_ff @(posedge clk) begin
    step_base <= 7'd1 - {1'b0, walk_offset[tag_owner]};
    step_sof <= walk_sof[tag_owner];
    step_left_in <= walk_left[tag_owner];
    step_remaining <= walk_remaining[tag_owner];
    step_small <= walk_remaining[tag_owner][14:7] == '0;
    step_left_inside <= walk_left[tag_owner] - walk_remaining[tag_owner][10:0];
  end

  // Read selection. A walk that continues reads its next cell at once, unless another
  // walk is waiting, so that waiting walks take turns cell by cell. Walks on one side and
  // the prefetch and builders on the other take alternate turns when both ask, so that
  // long walks cannot stall the ingress or the fetches.
  logic [CHANNELS-1:0] walk_want;
  logic other_walk_waiting;
  logic other_request;
  logic walk_turn;
  logic walk_side;
  logic follow_on;
  logic serve_walk;
  logic [CHANNELS-1:0] walk_pick;
  logic [CHANNEL_BITS-1:0] walk_last;
  logic [CHANNELS-1:0] desc_pick;
  logic [CHANNEL_BITS-1:0] desc_last;
  logic prefetch_want;
  logic other_valid;
  read_kind_t other_kind;
  logic [CHANNEL_BITS-1:0] other_owner;
  cell_t other_address;
  logic hold_follow;
  logic hold_other;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      walk_want[channel] = walk_state[channel] == WALK_WANT;
    end
  end

  assign other_walk_waiting = walk_want != '0;
  assign prefetch_want = init_done && !prefetch_busy
                         && ((known == 2'd0) ? (free_cells >= 10'd2)
                                             : ((known == 2'd1) && (free_cells >= 10'd3)));
  assign other_request = prefetch_want || (desc_valid != '0);
  assign walk_side = other_walk_waiting && (!other_request || walk_turn);
  assign follow_on = step_continue && !other_walk_waiting && (!other_request || walk_turn);
  assign serve_walk = walk_side || follow_on;

  // Choice from registered requests, used when no walk continues
  always_comb begin
    walk_pick = '0;
    desc_pick = '0;
    other_valid = 1'b0;
    other_kind = READ_WALK;
    other_owner = '0;
    other_address = '0;
    if (walk_side) begin
      walk_pick = round_robin(walk_want, walk_last);
      other_valid = 1'b1;
      other_owner = encode(walk_pick);
      other_address = walk_cell[other_owner];
    end else if (prefetch_want) begin
      other_valid = 1'b1;
      other_kind = READ_PREFETCH;
      other_address = (known == 2'd0) ? free_head : head_next;
    end else if (desc_valid != '0) begin
      desc_pick = round_robin(desc_valid, desc_last);
      other_valid = 1'b1;
      other_kind = READ_BUILDER;
      other_owner = encode(desc_pick);
      other_address = desc_cell[other_owner];
    end
  end

  // The macro has no collision logic, so a read of the word that port B writes in the same
  // cycle is held for one cycle. Every address that port A may read is compared with the
  // write address side by side, and the selection only picks a result, so that no compare
  // waits for the arbitration.
  logic [CHANNELS-1:0] walk_hold;
  logic [CHANNELS-1:0] desc_hold;
  logic prefetch_hold;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      walk_hold[channel] = write_request && (write_address == walk_cell[channel]);
      desc_hold[channel] = write_request && (write_address == desc_cell[channel]);
    end
  end

  assign prefetch_hold = write_request && (write_address == ((known == 2'd0) ? free_head : head_next));
  assign hold_follow = write_request && (write_address == read_data.next);
  assign hold_other = walk_side ? ((walk_pick & walk_hold) != '0)
                    : prefetch_want ? prefetch_hold
                    : ((desc_pick & desc_hold) != '0);
  assign read_request = follow_on ? !hold_follow : (other_valid && !hold_other);

  // The link RAM's clock gate is enabled from registers alone: in every cycle in which a walk
  // step arrives, a walk waits, the prefetch wants a read, a builder asks for a descriptor or
  // port B writes. That covers every read and write request, and keeps the port A
  // arbitration off the gate, whose clock comes from the early macro branch.
  assign link_clock_enable = step_active || other_walk_waiting || prefetch_want || (desc_valid != '0)
                             || write_request;
  assign read_address = follow_on ? read_data.next : other_address;
  assign desc_ready = (follow_on || hold_other) ? '0 : desc_pick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      data_valid <= 1'b0;
      tag_kind <= READ_WALK;
      data_kind <= READ_WALK;
      tag_owner <= '0;
      data_owner <= '0;
      walk_last <= '0;
      desc_last <= '0;
      walk_turn <= 1'b0;
      prefetch_busy <= 1'b0;
      prefetch_target <= 1'b0;
      known <= '0;
      head_next <= '0;
      second_next <= '0;
    end else begin
      tag_valid <= read_request;
      tag_kind <= follow_on ? READ_WALK : other_kind;
      tag_owner <= follow_on ? data_owner : other_owner;
      data_valid <= tag_valid;
      data_kind <= tag_kind;
      data_owner <= tag_owner;
      if (read_request && !follow_on && (walk_pick != '0)) walk_last <= other_owner;
      if (read_request && !follow_on && (desc_pick != '0)) desc_last <= other_owner;
      if (read_request && (step_continue || other_walk_waiting) && other_request) walk_turn <= !serve_walk;

      // A take while the read is in flight moves the read cell one place up the chain.
      if (read_request && !follow_on && (other_kind == READ_PREFETCH)) begin
        prefetch_busy <= 1'b1;
        prefetch_target <= (known != 2'd0) && !alloc_take;
      end else if (alloc_take) begin
        prefetch_target <= 1'b0;
      end

      if (data_valid && (data_kind == READ_PREFETCH)) begin
        prefetch_busy <= 1'b0;
        if (prefetch_target && !alloc_take) begin
          second_next <= read_data.next;
          known <= 2'd2;
        end else begin
          head_next <= read_data.next;
          known <= 2'd1;
        end
      end else if (alloc_take) begin
        head_next <= second_next;
        known <= known - 2'd1;
      end
    end
  end

  // Descriptor responses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_resp_valid <= '0;
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        desc_resp_valid[channel] <= data_valid && (data_kind == READ_BUILDER)
                                    && (data_owner == CHANNEL_BITS'(channel));
      end
    end
  end

  logic [LINK_BITS-1:0] desc_word;

  always_ff @(posedge clk) begin
    if (data_valid && (data_kind == READ_BUILDER)) desc_word <= read_word;
  end

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      desc_resp_data[channel] = {4'd0, desc_word};
    end
  end

  // Walk contexts
  logic [CHANNELS-1:0] done_pick;
  logic [CHANNEL_BITS-1:0] done_owner;

  always_comb begin
    done_pick = '0;
    for (int channel = CHANNELS - 1; channel >= 0; channel--) begin
      if (walk_state[channel] == WALK_DONE) begin
        done_pick = '0;
        done_pick[channel] = 1'b1;
      end
    end
  end

  assign done_owner = encode(done_pick);
  assign head_write_valid = done_pick != '0;
  assign head_write_flow = walk_flow[done_owner];
  assign head_write_cell = walk_cell[done_owner];
  assign head_write_offset = walk_offset[done_owner];
  assign head_write_sof = walk_sof[done_owner];
  assign head_write_left = walk_left[done_owner];

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      walk_busy[channel] = (walk_state[channel] != WALK_IDLE)
                           || (walk_start_valid && (walk_start_channel == CHANNEL_BITS'(channel)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_end_valid <= '0;
      walk_end_cell <= '0;
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (head_write_ready && done_pick[channel]) begin
          walk_end_valid[channel] <= !builder_idle[channel] && (walk_offset[channel] != '0);
          walk_end_cell[channel] <= walk_cell[channel];
        end else if (builder_idle[channel]) begin
          walk_end_valid[channel] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_state <= {CHANNELS{WALK_IDLE}};
      walk_cell <= '0;
      walk_offset <= '0;
      walk_sof <= '0;
      walk_left <= '0;
      walk_remaining <= '0;
      walk_flow <= '0;
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (walk_start_valid && (walk_start_channel == CHANNEL_BITS'(channel))) begin
          walk_state[channel] <= WALK_WANT;
          walk_flow[channel] <= walk_start_flow;
          walk_cell[channel] <= walk_start_cell;
          walk_offset[channel] <= walk_start_offset;
          walk_sof[channel] <= walk_start_sof;
          walk_left[channel] <= walk_start_left;
          walk_remaining[channel] <= walk_start_bytes[14:0];
        end else if (step_active && (data_owner == CHANNEL_BITS'(channel))) begin
          if (step_inside) begin
            walk_state[channel] <= WALK_DONE;
            walk_offset[channel] <= walk_offset[channel] + step_remaining[5:0];
            walk_sof[channel] <= walk_sof[channel] && (step_remaining == '0);
            walk_left[channel] <= step_sof ? read_data.frame_length - step_remaining[10:0]
                                           : step_left_inside;
          end else begin
            walk_state[channel] <= !step_continue ? WALK_DONE
                                   : ((read_request && follow_on) ? WALK_WAIT : WALK_WANT);
            walk_cell[channel] <= read_data.next;
            walk_offset[channel] <= '0;
            walk_sof[channel] <= read_data.end_of_frame;
            walk_left[channel] <= left_after;
            walk_remaining[channel] <= remaining_after;
          end
        end else if (read_request && !follow_on && walk_pick[channel]) begin
          walk_state[channel] <= WALK_WAIT;
        end else if (head_write_ready && done_pick[channel]) begin
          walk_state[channel] <= WALK_IDLE;
        end
      end
    end
  end

endmodule
