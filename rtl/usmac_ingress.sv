// Host stream ingress. Beats pass a two-entry skid buffer, so host_tready comes from a
// register, and are written as the words of 64-byte cells taken from the link manager.
// Descriptors are queued for the link RAM as cells fill, and a frame is appended to its
// flow only once its last descriptor has gone. A frame over 2,047 bytes is discarded
// from the point of overflow and its cells go back to the free list as one chain.
module usmac_ingress
  import usmac_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic core_ready,

  input  logic [63:0] host_tdata,
  input  logic [7:0] host_tkeep,
  input  logic [FLOW_BITS-1:0] host_tuser,
  input  logic host_tlast,
  input  logic host_tvalid,
  output logic host_tready,

  input  logic alloc_valid,
  input  cell_t alloc_cell,
  output logic alloc_take,

  output logic link_valid,
  input  logic link_ready,
  output logic link_release,
  output cell_t link_cell,
  output logic [31:0] link_data,

  output logic append_valid,
  input  logic append_ready,
  output flow_t append_flow,
  output cell_t append_first,
  output cell_t append_last,
  output logic [10:0] append_length,

  output logic write_valid,
  output logic [BANK_BITS-1:0] write_bank,
  output logic [BANKS/2-1:0] write_pair,
  output cell_t write_cell,
  output logic [63:0] write_data,

  output logic [31:0] frames_in,
  output logic [31:0] frames_dropped
);

  // Skid buffer
  typedef struct packed {
    logic [63:0] data;
    logic [3:0] bytes;
    flow_t flow;
    logic last;
  } beat_t;

  beat_t skid [2];
  logic [1:0] skid_count;
  logic skid_read;
  logic skid_write;
  logic push;
  logic pop;
  beat_t beat;
  logic [1:0] skid_count_next;

  assign push = host_tvalid && host_tready;
  assign beat = skid[skid_read];
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
      host_tready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (push) skid_write <= !skid_write;
      if (pop) skid_read <= !skid_read;
      host_tready <= core_ready && (skid_count_next < 2'd2);
    end
  end

  // Byte count of a beat, whose keep is contiguous from lane 0
  logic [3:0] host_bytes;

  always_comb begin
    host_bytes = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (host_tkeep[lane]) host_bytes = 4'(lane + 1);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid[skid_write] <= {host_tdata, host_bytes, host_tuser, host_tlast};
    end
  end

  // Frame state
  logic cell_valid;
  cell_t current_cell;
  logic [2:0] word;
  logic in_frame;
  logic discarding;
  flow_t frame_flow;
  cell_t first_cell;
  cell_t first_next;
  cell_t last_cell;
  logic [5:0] cell_count;
  logic [11:0] frame_length;

  // Link and append queues
  localparam int LINK_DEPTH = 8;
  localparam int APPEND_DEPTH = 4;

  // The descriptor's top four bits are reserved and always 0, so the queue leaves them out.
  localparam int LINK_BITS = 28;

  typedef struct packed {
    logic release_chain;
    cell_t target;
    logic [LINK_BITS-1:0] data;
  } link_entry_t;

  typedef struct packed {
    flow_t flow;
    cell_t first;
    cell_t last;
    logic [10:0] length;
  } append_entry_t;

  link_entry_t link_queue [LINK_DEPTH];
  logic [2:0] link_read;
  logic [2:0] link_write;
  logic [3:0] link_count;
  append_entry_t append_queue [APPEND_DEPTH];
  logic [1:0] append_read;
  logic [1:0] append_write;
  logic [2:0] append_count;

  // Beat decode
  logic [11:0] length_after;
  logic near_limit;
  logic overflow;
  logic cell_done;
  logic new_cell_in_frame;
  cell_t first_next_now;

  assign length_after = (in_frame ? frame_length : 12'd0) + {8'd0, beat.bytes};

  // A beat carries at most 8 bytes and the limit plus one is 2,048, so only a frame already
  // at 2,040 bytes or more can pass it, and then the low three bits decide. This keeps the
  // full-length adder off the queue write path.
  assign near_limit = in_frame && (frame_length >= 12'(MAX_FRAME_BYTES - 7));
  assign overflow = !discarding && near_limit
                    && (({1'b0, frame_length[2:0]} + beat.bytes) >= 4'd8);
  assign pop = (skid_count != 2'd0)
               && (discarding || cell_valid)
               && (link_count <= 4'(LINK_DEPTH - 3))
               && (append_count < 3'(APPEND_DEPTH));
  assign cell_done = pop && !discarding && (beat.last || (word == 3'd7) || overflow);
  assign new_cell_in_frame = in_frame && !discarding && (word == 3'd0);
  assign first_next_now = (new_cell_in_frame && (cell_count == 6'd1)) ? current_cell : first_next;
  assign alloc_take = alloc_valid && (!cell_valid || cell_done);

  // Descriptor and queue entries of this beat
  link_entry_t link_middle;
  link_entry_t link_last;
  link_entry_t link_first;
  link_entry_t link_chain;
  logic push_middle;
  logic push_last;
  logic push_first;
  logic push_chain;
  logic multi_cell;
  logic [5:0] chain_cells;
  descriptor_t middle_descriptor;
  descriptor_t last_descriptor;
  descriptor_t first_descriptor;

  assign multi_cell = in_frame && (cell_count != 6'd1 || new_cell_in_frame);
  assign chain_cells = cell_count + {5'd0, new_cell_in_frame};

  always_comb begin
    middle_descriptor = '0;
    middle_descriptor.next = current_cell;
    middle_descriptor.count_minus_one = 6'd63;

    last_descriptor = '0;
    last_descriptor.count_minus_one = {word, 3'd0} + {2'd0, beat.bytes} - 6'd1;
    last_descriptor.start_of_frame = !multi_cell;
    last_descriptor.end_of_frame = 1'b1;
    last_descriptor.frame_length = multi_cell ? 11'd0 : length_after[10:0];

    first_descriptor = '0;
    first_descriptor.next = first_next_now;
    first_descriptor.count_minus_one = 6'd63;
    first_descriptor.start_of_frame = 1'b1;
    first_descriptor.frame_length = length_after[10:0];
  end

  assign push_middle = pop && new_cell_in_frame && (cell_count != 6'd1);
  assign push_last = pop && !discarding && !overflow && beat.last;
  assign push_first = pop && beat.last && multi_cell;
  assign push_chain = pop && beat.last && (discarding || overflow);

  assign link_middle = {1'b0, last_cell, middle_descriptor[LINK_BITS-1:0]};
  assign link_last = {1'b0, current_cell, last_descriptor[LINK_BITS-1:0]};
  assign link_first = {1'b0, first_cell, first_descriptor[LINK_BITS-1:0]};
  assign link_chain = {1'b1, in_frame ? first_cell : current_cell,
                       13'd0, chain_cells, discarding ? last_cell : current_cell};

  // Link queue
  logic link_pop;
  logic [3:0] link_pushes;

  assign link_pop = link_valid && link_ready;
  assign link_pushes = {3'd0, push_middle} + {3'd0, push_last} + {3'd0, push_first} + {3'd0, push_chain};
  assign link_valid = (link_count != 4'd0);
  assign link_release = link_queue[link_read].release_chain;
  assign link_cell = link_queue[link_read].target;
  assign link_data = {4'd0, link_queue[link_read].data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_read <= '0;
      link_write <= '0;
      link_count <= '0;
    end else begin
      link_read <= link_read + {2'b0, link_pop};
      link_write <= link_write + link_pushes[2:0];
      link_count <= link_count + link_pushes - {3'd0, link_pop};
    end
  end

  // Entries go in the order middle, last, first, chain, so a dropped frame's first
  // descriptor is written before the chain is returned.
  logic [2:0] slot_last;
  logic [2:0] slot_first;
  logic [2:0] slot_chain;

  assign slot_last = push_middle ? link_write + 3'd1 : link_write;
  assign slot_first = (push_middle && push_last) ? link_write + 3'd2
                      : ((push_middle || push_last) ? link_write + 3'd1 : link_write);
  assign slot_chain = slot_first + {2'b0, push_first};

  always_ff @(posedge clk) begin
    if (push_middle) link_queue[link_write] <= link_middle;
    if (push_last) link_queue[slot_last] <= link_last;
    if (push_first) link_queue[slot_first] <= link_first;
    if (push_chain) link_queue[slot_chain] <= link_chain;
  end

  // Append queue
  logic push_append;
  logic append_pop;

  assign push_append = push_last;
  assign append_pop = append_valid && append_ready;
  assign append_valid = (append_count != 3'd0) && (link_count == 4'd0);
  assign append_flow = append_queue[append_read].flow;
  assign append_first = append_queue[append_read].first;
  assign append_last = append_queue[append_read].last;
  assign append_length = append_queue[append_read].length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      append_read <= '0;
      append_write <= '0;
      append_count <= '0;
    end else begin
      if (append_pop) append_read <= append_read + 2'd1;
      if (push_append) append_write <= append_write + 2'd1;
      append_count <= append_count + {2'd0, push_append} - {2'd0, append_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push_append) begin
      append_queue[append_write] <= {in_frame ? frame_flow : beat.flow,
                                     in_frame ? first_cell : current_cell,
                                     current_cell,
                                     length_after[10:0]};
    end
  end

  // Frame state update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
      word <= '0;
      in_frame <= 1'b0;
      discarding <= 1'b0;
      cell_count <= '0;
      frame_length <= '0;
    end else begin
      if (alloc_take) begin
        cell_valid <= 1'b1;
      end else if (cell_done) begin
        cell_valid <= 1'b0;
      end

      if (pop) begin
        if (beat.last) begin
          in_frame <= 1'b0;
          discarding <= 1'b0;
          word <= '0;
        end else begin
          in_frame <= 1'b1;
          if (overflow) discarding <= 1'b1;
          if (!discarding) begin
            frame_length <= length_after;
            word <= overflow ? 3'd0 : word + 3'd1;
            if (!in_frame) begin
              cell_count <= 6'd1;
            end else if (word == 3'd0) begin
              cell_count <= cell_count + 6'd1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_take) current_cell <= alloc_cell;

    if (pop && !discarding) begin
      last_cell <= current_cell;
      if (!in_frame) begin
        frame_flow <= beat.flow;
        first_cell <= current_cell;
      end
      if (new_cell_in_frame && (cell_count == 6'd1)) first_next <= current_cell;
    end
  end

  // Bank write
  // write_pair is write_valid decoded to the bank pair, one register for each pair of the
  // crossbar's write data registers, so their load enable comes straight from a register
  // across the die instead of through a compare at the far end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_pair <= '0;
    end else begin
      write_valid <= pop && !discarding && !overflow;
      for (int pair = 0; pair < BANKS / 2; pair++) begin
        write_pair[pair] <= pop && !discarding && !overflow && (word[BANK_BITS-1:1] == (BANK_BITS - 1)'(pair));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && !discarding) begin
      write_bank <= word;
      write_cell <= current_cell;
      write_data <= beat.data;
    end
  end

  // Counters, one cycle behind their events to keep the carry chains off the beat path.
  // Each counter counts in two halves, and a flag kept beside it says that the low half is
  // all ones, so the upper half never waits for the lower carry.
  logic frame_appended;
  logic frame_dropped;
  logic frames_in_low_full;
  logic frames_dropped_low_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_appended <= 1'b0;
      frame_dropped <= 1'b0;
      frames_in <= '0;
      frames_dropped <= '0;
      frames_in_low_full <= 1'b0;
      frames_dropped_low_full <= 1'b0;
    end else begin
      frame_appended <= append_pop;
      frame_dropped <= push_chain;

      if (frame_appended) begin
        frames_in[15:0] <= frames_in[15:0] + 16'd1;
        if (frames_in_low_full) frames_in[31:16] <= frames_in[31:16] + 16'd1;
        frames_in_low_full <= frames_in[15:0] == 16'hFFFE;
      end

      if (frame_dropped) begin
        frames_dropped[15:0] <= frames_dropped[15:0] + 16'd1;
        if (frames_dropped_low_full) frames_dropped[31:16] <= frames_dropped[31:16] + 16'd1;
        frames_dropped_low_full <= frames_dropped[15:0] == 16'hFFFE;
      end
    end
  end

endmodule
