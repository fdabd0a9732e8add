// Segment builder of one upstream channel. The next two grants of the channel wait in a slot
// here, and the older one is released when the channel is enabled, the builder is idle and our
// own sample of the timebase has reached the dispatch time less the dispatch lead. On dispatch the flow
// manager claims bytes of the grant's flow for us. We form the 8-byte header from the claim
// response, and walk the claimed cells by their descriptors, packing their bytes densely into
// the staging FIFO. The fill stage sends header, data and then pad bytes until exactly the
// grant's length has gone, claiming again while room is left, and once the queue has run dry
// it polls the flow every 32 pad words.
module usmac_builder
  import usmac_pkg::BANK_BITS, usmac_pkg::BANK_READ_LATENCY;
  import usmac_pkg::LEAD_RESET, usmac_pkg::MAX_BURST_RESET, usmac_pkg::PAD_BYTE_RESET;
  import usmac_pkg::cell_t, usmac_pkg::flow_t, usmac_pkg::descriptor_t;
#(
  parameter int CHANNEL = 0,
  parameter int STAGE_DEPTH = usmac_pkg::STAGE_DEPTH
) (
  input  logic clk,
  // rst_n also disables the interface assertions at the end of the file
  /* verilator lint_off SYNCASYNCNET */
  input  logic rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic scan_en,

  input  logic [23:0] timebase,
  input  logic next_load,
  input  logic [45:0] next_grant,
  input  logic [15:0] lead,
  input  logic enable,
  input  logic [13:0] max_burst,
  input  logic [7:0] pad_byte,

  output flow_t slot_flow,
  output logic dispatch_valid,
  output flow_t dispatch_flow,
  output logic dispatch_header,
  output logic [15:0] dispatch_room,
  output logic dispatch_late,
  output logic dispatch_short,
  output logic dispatch_oversize,
  output logic idle,

  output logic claim_valid,
  output logic [15:0] claim_room,
  input  logic claim_resp_valid,
  input  logic [15:0] claim_resp_bytes,
  input  cell_t claim_resp_cell,
  input  logic [5:0] claim_resp_offset,
  input  logic claim_resp_sof,
  input  logic [10:0] claim_resp_left,
  input  logic [12:0] claim_resp_seq,
  input  logic [14:0] claim_resp_depth,
  input  logic walk_busy,

  output logic desc_valid,
  input  logic desc_ready,
  output cell_t desc_cell,
  input  logic desc_resp_valid,
  // Only the next pointer and byte count of a descriptor are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  descriptor_t desc_resp_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic read_valid,
  input  logic read_ready,
  output cell_t read_cell,
  output logic [BANK_BITS-1:0] read_word,
  input  logic read_resp_valid,
  input  logic [63:0] read_resp_data,

  output logic free_valid,
  input  logic free_ready,
  output cell_t free_cell,
  output logic end_cell_valid,
  output cell_t end_cell,

  output logic [31:0] burst_data,
  output logic [3:0] burst_keep,
  output logic burst_last,
  output logic burst_valid,
  input  logic burst_ready,
  output logic seg_active
);

  localparam int STAGE_BITS = $clog2(STAGE_DEPTH);
  localparam int STAGE_COUNT_BITS = $clog2(STAGE_DEPTH + 1);
  localparam int CELL_QUEUE_DEPTH = 4;
  localparam int FREE_QUEUE_DEPTH = 16;
  localparam int FREE_BITS = $clog2(FREE_QUEUE_DEPTH);

  typedef enum logic [2:0] {
    FILL_IDLE,
    FILL_CLAIM,
    FILL_HEADER0,
    FILL_HEADER1,
    FILL_BODY
  } fill_state_t;

  typedef struct packed {
    cell_t cell_number;
    logic [5:0] first_byte;
    logic [5:0] last_byte;
    logic frees;
    logic shared;
  } cell_entry_t;

  typedef struct packed {
    cell_t cell_number;
    logic [2:0] low;
    logic [2:0] high;
    logic frees;
    logic shared;
  } read_tag_t;

  logic busy;
  logic gated_clk;

  fill_state_t fill_state;
  logic fill_emit;
  logic last_word;

  logic [15:0] room_left;
  logic claim_waiting;
  logic claims_done;
  logic continue_wanted;
  logic start_continue;
  logic queue_dry;
  logic [5:0] pad_words;
  logic poll_due;
  logic pad_open;
  logic fetch_idle;
  logic response_recent;

  logic [15:0] walk_left;
  cell_t walk_cell;
  logic [5:0] walk_offset;
  logic desc_busy;
  logic [2:0] cell_count;
  logic current_valid;

  logic [15:0] grant_left;
  logic [15:0] data_left;
  logic [2:0] data_now;
  logic emit_data;

  logic fetch_finished;
  logic stage_pop;
  logic [STAGE_COUNT_BITS-1:0] stage_count;
  logic [FREE_BITS:0] free_reserved;

  // Clock gate
  assign busy = !idle || burst_valid;

  usmac_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (busy || dispatch_valid),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Grant slot
  // A grant from the scheduler always lands in the next entry, whose load is the scheduler's
  // head pop and whose data is the intake's head register, so the crossing from the north edge
  // is register to register. It moves on to the slot entry as soon as that is free.
  logic next_clk;
  logic slot_clk;
  logic next_valid;
  logic slot_valid;
  logic promote;
  flow_t next_flow;
  logic [23:0] next_time;
  logic [15:0] next_length;
  logic [23:0] slot_time;
  logic [15:0] slot_length;
  logic release_go;

  assign promote = next_valid && (!slot_valid || release_go);

  usmac_clock_gate u_next_gate (
    .clk       (clk),
    .enable    (next_load),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge next_clk) begin
    {next_flow, next_time, next_length} <= next_grant;
  end

  usmac_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (promote),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_flow <= next_flow;
    slot_time <= next_time;
    slot_length <= next_length;
  end

  // Waiting grant
  // These registers run only while a grant waits. That keeps the four builders' timebase
  // samples and lead copies apart, which synthesis would otherwise merge into one register
  // each, wherever the placer put it. The release terms are formed from the entry that will
  // be in the slot after the edge, so a grant that moves up has its terms at once, and they
  // count as settled once the copies of the scheduler's working copies have run for a cycle.
  // The release time, room and oversize test are formed for both entries side by side, and
  // the promote only picks one, so that no subtract or compare follows the release decision.
  // The pick is written as and-or, not as a multiplexer, since synthesis would otherwise
  // share one subtractor behind a multiplexer of its operands (opt_share) and put the
  // subtract back after the decision.
  logic wait_clk;
  logic copies_fresh;
  logic slot_settled;
  logic [15:0] lead_copy;
  logic enable_copy;
  logic [13:0] max_burst_copy;
  logic [7:0] pad_copy;
  logic [23:0] timebase_sample;
  logic [23:0] release_time;
  logic slot_oversize;
  logic slot_empty;
  logic slot_header;
  logic [15:0] slot_room;
  logic [15:0] term_length;
  logic [23:0] next_release;
  logic [23:0] held_release;
  logic [15:0] next_room;
  logic [15:0] held_room;
  logic next_oversize;
  logic held_oversize;

  usmac_clock_gate u_wait_gate (
    .clk       (clk),
    .enable    (slot_valid || next_valid),
    .scan_en   (scan_en),
    .gated_clk (wait_clk)
  );

  always_ff @(posedge wait_clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_copy <= LEAD_RESET;
      enable_copy <= 1'b1;
      max_burst_copy <= MAX_BURST_RESET;
      pad_copy <= PAD_BYTE_RESET;
    end else begin
      lead_copy <= lead;
      enable_copy <= enable;
      max_burst_copy <= max_burst;
      pad_copy <= pad_byte;
    end
  end

  assign term_length = promote ? next_length : slot_length;
  assign next_release = next_time - {8'd0, lead_copy};
  assign held_release = slot_time - {8'd0, lead_copy};
  assign next_room = next_length - 16'd8;
  assign held_room = slot_length - 16'd8;
  assign next_oversize = next_length > {2'd0, max_burst_copy};
  assign held_oversize = slot_length > {2'd0, max_burst_copy};

  always_ff @(posedge wait_clk) begin
    timebase_sample <= timebase;
    release_time <= ({24{promote}} & next_release) | ({24{!promote}} & held_release);
    slot_oversize <= (promote && next_oversize) || (!promote && held_oversize);
    slot_empty <= term_length == '0;
    slot_header <= term_length[15:3] != '0;
    slot_room <= ({16{promote}} & next_room) | ({16{!promote}} & held_room);
  end

  // Release
  // A zero-length grant leaves the builder idle, so the grant behind it may go in the next
  // cycle. Any other dispatch holds the release until idle has fallen.
  logic [23:0] time_difference;
  logic dispatch_empty;
  logic [15:0] dispatch_length;

  assign time_difference = timebase_sample - release_time;
  assign release_go = slot_settled && enable_copy && idle && (!dispatch_valid || dispatch_empty)
                      && !time_difference[23];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      slot_valid <= 1'b0;
      copies_fresh <= 1'b0;
      slot_settled <= 1'b0;
      dispatch_valid <= 1'b0;
      dispatch_late <= 1'b0;
      dispatch_short <= 1'b0;
      dispatch_oversize <= 1'b0;
    end else begin
      next_valid <= next_load || (next_valid && !promote);
      slot_valid <= promote || (slot_valid && !release_go);
      copies_fresh <= slot_valid || next_valid;
      slot_settled <= (promote || (slot_valid && !release_go)) && copies_fresh;
      dispatch_valid <= release_go;
      dispatch_late <= release_go && (time_difference != '0);
      dispatch_short <= release_go && !slot_header;
      dispatch_oversize <= release_go && slot_oversize;
    end
  end

  // Dispatched grant, held until the next release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatch_flow <= '0;
      dispatch_length <= '0;
      dispatch_empty <= 1'b1;
      dispatch_header <= 1'b0;
      dispatch_room <= '0;
    end else if (release_go) begin
      dispatch_flow <= slot_flow;
      dispatch_length <= slot_length;
      dispatch_empty <= slot_empty;
      dispatch_header <= slot_header;
      dispatch_room <= slot_room;
    end
  end

  // Idle waits for the walk and for the frees of the segment as well as for the last word,
  // because the link manager keeps a shared end cell until the builder is idle again.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else if (dispatch_valid) begin
      idle <= dispatch_empty;
    end else if ((fill_state == FILL_IDLE) && !walk_busy && (free_reserved == '0)) begin
      idle <= 1'b1;
    end
  end

  assign seg_active = !idle;

  // Claim response
  // The response comes from the centre strip and is registered here before any logic.
  logic response_valid;
  logic [15:0] response_bytes;
  cell_t response_cell;
  logic [5:0] response_offset;
  logic response_sof;
  logic [10:0] response_left;
  logic [12:0] response_seq;
  logic [14:0] response_depth;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= claim_resp_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    response_bytes <= claim_resp_bytes;
    response_cell <= claim_resp_cell;
    response_offset <= claim_resp_offset;
    response_sof <= claim_resp_sof;
    response_left <= claim_resp_left;
    response_seq <= claim_resp_seq;
    response_depth <= claim_resp_depth;
  end

  // Claims
  // The flow manager makes the first claim of a segment itself from the dispatch. We ask only
  // for continuations, each with a one-cycle claim_valid, and it holds the request until its turn.
  // A continuation goes out once the last claimed word has been requested. The staged entries
  // then cover its round trip, and frames queued meanwhile can still join the segment.
  // After a continuation has come back empty, the next one waits for 32 pad words, which
  // keeps the polls of four builders to a small share of the flow table's port.
  logic claim_continue;

  assign fetch_idle = !desc_busy && (walk_left == '0) && (cell_count == '0) && !current_valid;
  assign poll_due = queue_dry && pad_words[5] && (fill_state == FILL_BODY) && (grant_left[15:2] != '0);
  assign continue_wanted = !claims_done && !claim_waiting && (fill_state != FILL_CLAIM)
                           && (queue_dry ? poll_due : fetch_idle);
  assign start_continue = continue_wanted && !free_valid;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_valid <= 1'b0;
      claim_continue <= 1'b0;
      claim_room <= '0;
      claim_waiting <= 1'b0;
      claims_done <= 1'b1;
      queue_dry <= 1'b0;
      room_left <= '0;
    end else if (dispatch_valid) begin
      claim_valid <= 1'b0;
      claim_continue <= 1'b0;
      claim_room <= dispatch_header ? dispatch_room : '0;
      claim_waiting <= dispatch_header;
      claims_done <= !dispatch_header;
      queue_dry <= 1'b0;
      room_left <= dispatch_header ? dispatch_room : '0;
    end else begin
      claim_valid <= start_continue;

      // A poll asks for all that is left of the grant. Nothing is staged then and no pad
      // word goes out until the response, so the room is exact.
      if (start_continue) begin
        claim_continue <= 1'b1;
        claim_room <= queue_dry ? grant_left : room_left;
        claim_waiting <= 1'b1;
        if (queue_dry) begin
          room_left <= grant_left;
        end
      end

      if (response_valid) begin
        claim_waiting <= 1'b0;
        room_left <= room_left - response_bytes;
        queue_dry <= claim_continue && (response_bytes == '0);
        if (response_bytes == room_left) begin
          claims_done <= 1'b1;
        end
      end
    end
  end

  // Header fields
  logic [12:0] header_seq;
  logic header_pointer_valid;
  logic [15:0] header_pointer;
  logic [15:0] header_request;
  logic [15:0] header_check;
  logic [15:0] first_pointer;

  assign first_pointer = response_sof ? 16'd0 : {5'd0, response_left};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_seq <= '0;
      header_pointer_valid <= 1'b0;
      header_pointer <= '0;
      header_request <= '0;
    end else if (response_valid && (fill_state == FILL_CLAIM)) begin
      header_seq <= response_seq;
      header_pointer_valid <= first_pointer < claim_room;
      header_pointer <= (first_pointer < claim_room) ? first_pointer : 16'd0;
      header_request <= {1'b0, response_depth};
    end
  end

  // HCS, CRC-16/CCITT-FALSE over header bytes 0 to 5
  function automatic logic [15:0] header_crc(input logic [47:0] header_bytes);
    logic [15:0] crc;
    logic feedback;
    crc = 16'hFFFF;
    for (int index = 0; index < 6; index++) begin
      for (int position = 7; position >= 0; position--) begin
        feedback = crc[15] ^ header_bytes[8*index+position];
        crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
      end
    end
    return crc;
  endfunction

  // The HCS is registered a cycle after the header fields, while word 0 goes out, which
  // keeps the CRC off the path of the first burst word.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_check <= '0;
    end else begin
      header_check <= header_crc({header_request, header_pointer, 2'b00, header_pointer_valid, header_seq});
    end
  end

  // Descriptor walk
  cell_entry_t cell_queue [CELL_QUEUE_DEPTH];
  logic [1:0] cell_write_index;
  logic [1:0] cell_read_index;
  logic cell_push;
  logic cell_pop;
  cell_entry_t new_cell;
  logic start_desc;
  logic ends_inside;

  // Descriptors come from the centre strip and are registered before any logic
  logic descriptor_valid;
  cell_t descriptor_next;
  logic [5:0] descriptor_count;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_valid <= 1'b0;
      descriptor_next <= '0;
      descriptor_count <= '0;
    end else begin
      descriptor_valid <= desc_resp_valid;
      if (desc_resp_valid) begin
        descriptor_next <= desc_resp_data.next;
        descriptor_count <= desc_resp_data.count_minus_one;
      end
    end
  end

  // The walk ends inside the cell when the offset plus the bytes left falls short of the
  // cell's byte count. The sums of the walk registers are formed while the descriptor is on
  // its way, so only a compare and a subtract follow it.
  logic [7:0] walk_reach;
  logic [15:0] walk_base;

  assign walk_reach = {1'b0, walk_left[6:0]} + {2'b0, walk_offset};
  assign walk_base = walk_left + {10'd0, walk_offset} - 16'd1;
  assign ends_inside = (walk_left[15:7] == '0) && (walk_reach <= {2'b0, descriptor_count});

  assign new_cell.cell_number = desc_cell;
  assign new_cell.first_byte = walk_offset;
  assign new_cell.last_byte = ends_inside ? walk_offset + walk_left[5:0] - 6'd1 : descriptor_count;
  assign new_cell.frees = !ends_inside;
  assign new_cell.shared = ends_inside;

  assign cell_push = descriptor_valid;
  assign start_desc = !desc_busy && (walk_left != '0) && (cell_count != 3'(CELL_QUEUE_DEPTH));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_left <= '0;
      walk_cell <= '0;
      walk_offset <= '0;
      desc_valid <= 1'b0;
      desc_cell <= '0;
      desc_busy <= 1'b0;
    end else begin
      if (response_valid) begin
        walk_left <= response_bytes;
        walk_cell <= response_cell;
        walk_offset <= response_offset;
      end else if (descriptor_valid) begin
        walk_left <= ends_inside ? 16'd0 : walk_base - {10'd0, descriptor_count};
        walk_cell <= descriptor_next;
        walk_offset <= '0;
      end

      if (start_desc) begin
        desc_valid <= 1'b1;
        desc_cell <= walk_cell;
        desc_busy <= 1'b1;
      end else begin
        if (desc_valid && desc_ready) begin
          desc_valid <= 1'b0;
        end
        if (descriptor_valid) begin
          desc_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (cell_push) begin
      cell_queue[cell_write_index] <= new_cell;
    end
  end

  // A slot is counted from the descriptor request, so that the response always finds room
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_write_index <= '0;
      cell_read_index <= '0;
      cell_count <= '0;
    end else begin
      if (cell_push) begin
        cell_write_index <= cell_write_index + 2'd1;
      end
      if (cell_pop) begin
        cell_read_index <= cell_read_index + 2'd1;
      end
      cell_count <= cell_count + 3'(start_desc) - 3'(cell_pop);
    end
  end

  // Word requests
  cell_t current_cell;
  logic [2:0] current_word;
  logic [2:0] current_last_word;
  logic [2:0] current_low;
  logic [2:0] current_high;
  logic current_frees;
  logic current_shared;
  logic current_final;
  logic request_load;
  logic stage_credit;
  logic free_credit;
  logic [STAGE_COUNT_BITS-1:0] reads_outstanding;
  read_tag_t request_tag;
  logic push_valid;

  assign current_final = current_word == current_last_word;
  assign cell_pop = (cell_count != '0) && !(cell_count == 3'd1 && desc_busy)
                    && (!current_valid || (request_load && current_final));

  assign stage_credit = ({1'b0, stage_count} + {{STAGE_COUNT_BITS{1'b0}}, push_valid}
                         + {1'b0, reads_outstanding}) < (STAGE_COUNT_BITS + 1)'(STAGE_DEPTH);
  assign free_credit = !(current_frees && current_final) || (free_reserved != (FREE_BITS + 1)'(FREE_QUEUE_DEPTH));
  assign request_load = current_valid && (!read_valid || read_ready) && stage_credit && free_credit;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_cell <= '0;
      current_word <= '0;
      current_last_word <= '0;
      current_low <= '0;
      current_high <= '0;
      current_frees <= 1'b0;
      current_shared <= 1'b0;
    end else if (cell_pop) begin
      current_valid <= 1'b1;
      current_cell <= cell_queue[cell_read_index].cell_number;
      current_word <= cell_queue[cell_read_index].first_byte[5:3];
      current_last_word <= cell_queue[cell_read_index].last_byte[5:3];
      current_low <= cell_queue[cell_read_index].first_byte[2:0];
      current_high <= cell_queue[cell_read_index].last_byte[2:0];
      current_frees <= cell_queue[cell_read_index].frees;
      current_shared <= cell_queue[cell_read_index].shared;
    end else if (request_load) begin
      current_valid <= !current_final;
      current_word <= current_word + 3'd1;
      current_low <= '0;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_cell <= '0;
      read_word <= '0;
      request_tag <= '0;
    end else if (request_load) begin
      read_valid <= 1'b1;
      read_cell <= current_cell;
      read_word <= current_word;
      request_tag.cell_number <= current_cell;
      request_tag.low <= current_low;
      request_tag.high <= current_final ? current_high : 3'd7;
      request_tag.frees <= current_frees && current_final;
      request_tag.shared <= current_shared && current_final;
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

  // Read tags, delayed to meet the data
  read_tag_t tag_line [BANK_READ_LATENCY];
  logic [BANK_READ_LATENCY-1:0] tag_valid;
  read_tag_t response_tag;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[BANK_READ_LATENCY-2:0], read_valid && read_ready};
    end
  end

  always_ff @(posedge gated_clk) begin
    tag_line[0] <= request_tag;
    for (int stage = 1; stage < BANK_READ_LATENCY; stage++) begin
      tag_line[stage] <= tag_line[stage-1];
    end
  end

  assign response_tag = tag_line[BANK_READ_LATENCY-1];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_outstanding <= '0;
    end else begin
      reads_outstanding <= reads_outstanding + STAGE_COUNT_BITS'(request_load)
                           - STAGE_COUNT_BITS'(read_resp_valid);
    end
  end

  // Packer
  logic [63:0] pack_data;
  logic [2:0] pack_count;
  logic [63:0] push_data;
  logic [3:0] incoming_bytes;
  logic [3:0] packed_total;
  logic [2:0] rotation;
  logic [2:0] source_lane;
  logic [63:0] rotated;
  logic [63:0] merged;
  logic flush;

  assign incoming_bytes = {1'b0, response_tag.high} - {1'b0, response_tag.low} + 4'd1;
  assign packed_total = {1'b0, pack_count} + incoming_bytes;
  assign rotation = pack_count - response_tag.low;
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      source_lane = 3'(lane) - rotation;
      rotated[8*lane +: 8] = read_resp_data[8*source_lane +: 8];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      merged[8*lane +: 8] = (3'(lane) < pack_count) ? pack_data[8*lane +: 8] : rotated[8*lane +: 8];
    end
  end

  // The packer is flushed once the queue has run dry as well as at the end of the claims, so
  // data from a later poll starts in a fresh entry on a word boundary.
  assign fetch_finished = (claims_done || queue_dry) && fetch_idle && !read_valid
                          && (reads_outstanding == '0);
  assign flush = fetch_finished && (pack_count != '0)
                 && (({1'b0, stage_count} + {{STAGE_COUNT_BITS{1'b0}}, push_valid})
                     < (STAGE_COUNT_BITS + 1)'(STAGE_DEPTH));

  // Packer state and FIFO write register
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_count <= '0;
      push_valid <= 1'b0;
    end else if (read_resp_valid) begin
      pack_count <= packed_total[2:0];
      push_valid <= packed_total[3];
    end else if (flush) begin
      pack_count <= '0;
      push_valid <= 1'b1;
    end else begin
      push_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_resp_valid) begin
      pack_data <= packed_total[3] ? rotated : merged;
      push_data <= merged;
    end else if (flush) begin
      push_data <= pack_data;
    end
  end

  // Staging FIFO
  logic [STAGE_DEPTH-1:0][63:0] stage_memory;
  logic [STAGE_BITS-1:0] stage_write_index;
  logic [STAGE_BITS-1:0] stage_read_index;
  logic stage_half;
  logic [31:0] stage_word;

  // Each entry has its own clock gate in place of 64 load-enable muxes, which roughly halves
  // the cost of an entry.
  for (genvar entry = 0; entry < STAGE_DEPTH; entry++) begin : g_stage_entry
    logic entry_clk;
    logic [63:0] entry_data;

    usmac_clock_gate u_entry_gate (
      .clk       (gated_clk),
      .enable    (push_valid && (stage_write_index == STAGE_BITS'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign stage_memory[entry] = entry_data;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_write_index <= '0;
      stage_read_index <= '0;
      stage_count <= '0;
    end else begin
      if (push_valid) begin
        stage_write_index <= (stage_write_index == STAGE_BITS'(STAGE_DEPTH - 1)) ? '0
                             : stage_write_index + 1'b1;
      end
      if (stage_pop) begin
        stage_read_index <= (stage_read_index == STAGE_BITS'(STAGE_DEPTH - 1)) ? '0
                            : stage_read_index + 1'b1;
      end
      stage_count <= stage_count + STAGE_COUNT_BITS'(push_valid) - STAGE_COUNT_BITS'(stage_pop);
    end
  end

  assign stage_word = stage_half ? stage_memory[stage_read_index][63:32]
                                 : stage_memory[stage_read_index][31:0];

  // Fill loop
  logic [7:0] segment_pad;
  logic body_ready;
  logic output_ready;
  logic spare_valid;
  logic [31:0] fill_data;
  logic [3:0] fill_keep;
  logic [15:0] claimed_bytes;

  assign data_now = (data_left[15:2] != '0) ? 3'd4 : {1'b0, data_left[1:0]};
  assign pad_open = claims_done || (queue_dry && !poll_due);
  assign body_ready = (data_left != '0) ? (stage_count != '0) : pad_open;
  assign output_ready = !spare_valid;

  always_comb begin
    fill_emit = 1'b0;
    if (output_ready) begin
      case (fill_state)
        FILL_HEADER0: fill_emit = 1'b1;
        FILL_HEADER1: fill_emit = 1'b1;
        FILL_BODY: fill_emit = body_ready;
        default: fill_emit = 1'b0;
      endcase
    end
  end

  assign emit_data = fill_emit && (fill_state == FILL_BODY) && (data_left != '0);
  assign stage_pop = emit_data && (stage_half || (data_left <= 16'd4));
  assign last_word = grant_left[15:3] == '0 && grant_left[2:0] <= 3'd4;
  assign claimed_bytes = response_valid ? response_bytes : 16'd0;

  // Both sums are formed ahead of the late emit decision, which only selects one.
  logic [15:0] data_left_held;
  logic [15:0] data_left_emitted;

  assign data_left_held = data_left + claimed_bytes;
  assign data_left_emitted = data_left_held - {13'd0, data_now};

  // Output word
  always_comb begin
    case (fill_state)
      FILL_HEADER0: fill_data = {header_pointer, 2'b00, header_pointer_valid, header_seq};
      FILL_HEADER1: fill_data = {header_check[7:0], header_check[15:8], header_request};
      default: begin
        for (int lane = 0; lane < 4; lane++) begin
          fill_data[8*lane +: 8] = (3'(lane) < data_now) ? stage_word[8*lane +: 8] : segment_pad;
        end
      end
    endcase
  end

  // Keep on the last word
  always_comb begin
    case (grant_left[2:0])
      3'd1: fill_keep = last_word ? 4'b0001 : 4'b1111;
      3'd2: fill_keep = last_word ? 4'b0011 : 4'b1111;
      3'd3: fill_keep = last_word ? 4'b0111 : 4'b1111;
      default: fill_keep = 4'b1111;
    endcase
  end

  // Fill state and byte counts
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_state <= FILL_IDLE;
      grant_left <= '0;
      data_left <= '0;
      stage_half <= 1'b0;
      segment_pad <= '0;
      pad_words <= '0;
    end else if (dispatch_valid) begin
      grant_left <= dispatch_length;
      data_left <= '0;
      stage_half <= 1'b0;
      segment_pad <= pad_copy;
      pad_words <= '0;
      if (dispatch_empty) begin
        fill_state <= FILL_IDLE;
      end else if (dispatch_header) begin
        fill_state <= FILL_CLAIM;
      end else begin
        fill_state <= FILL_BODY;
      end
    end else begin
      if (fill_state == FILL_CLAIM && response_valid) begin
        fill_state <= FILL_HEADER0;
      end

      if (fill_emit) begin
        grant_left <= grant_left - 16'd4;
        if (last_word) begin
          fill_state <= FILL_IDLE;
        end else if (fill_state == FILL_HEADER0) begin
          fill_state <= FILL_HEADER1;
        end else if (fill_state == FILL_HEADER1) begin
          fill_state <= FILL_BODY;
        end
      end

      data_left <= emit_data ? data_left_emitted : data_left_held;

      if (response_valid) begin
        pad_words <= '0;
      end else if (fill_emit && (fill_state == FILL_BODY) && (data_left == '0)) begin
        pad_words <= pad_words + 6'd1;
      end

      if (stage_pop) begin
        stage_half <= 1'b0;
      end else if (emit_data) begin
        stage_half <= 1'b1;
      end
    end
  end

  // Burst port with a spare word, which keeps burst_ready away from the fill loop
  logic [31:0] spare_data;
  logic [3:0] spare_keep;
  logic spare_last;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_valid <= 1'b0;
      burst_data <= '0;
      burst_keep <= '0;
      burst_last <= 1'b0;
      spare_valid <= 1'b0;
      spare_data <= '0;
      spare_keep <= '0;
      spare_last <= 1'b0;
    end else if (!burst_valid || burst_ready) begin
      if (spare_valid) begin
        burst_valid <= 1'b1;
        burst_data <= spare_data;
        burst_keep <= spare_keep;
        burst_last <= spare_last;
        spare_valid <= 1'b0;
      end else if (fill_emit) begin
        burst_valid <= 1'b1;
        burst_data <= fill_data;
        burst_keep <= fill_keep;
        burst_last <= last_word;
      end else begin
        burst_valid <= 1'b0;
      end
    end else if (fill_emit) begin
      spare_valid <= 1'b1;
      spare_data <= fill_data;
      spare_keep <= fill_keep;
      spare_last <= last_word;
    end
  end

  // Cell release
  cell_t free_queue [FREE_QUEUE_DEPTH];
  logic [FREE_BITS-1:0] free_write_index;
  logic [FREE_BITS-1:0] free_read_index;
  logic [FREE_BITS:0] free_count;
  logic free_push;
  logic free_load;

  // Frees pause from a claim request until a cycle after its response, which is the time
  // walk_busy may take to rise. A free is then never offered while the walk is busy.
  assign free_push = read_resp_valid && response_tag.frees;
  assign free_load = (free_count != '0) && (!free_valid || free_ready) && !walk_busy
                     && !continue_wanted && !claim_valid && !claim_waiting && !response_recent;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_recent <= 1'b0;
    end else begin
      response_recent <= response_valid;
    end
  end

  // Free queue
  always_ff @(posedge gated_clk) begin
    if (free_push) begin
      free_queue[free_write_index] <= response_tag.cell_number;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      free_write_index <= '0;
      free_read_index <= '0;
      free_count <= '0;
      free_reserved <= '0;
      free_valid <= 1'b0;
      free_cell <= '0;
    end else begin
      if (free_push) begin
        free_write_index <= free_write_index + 1'b1;
      end

      if (free_load) begin
        free_read_index <= free_read_index + 1'b1;
        free_valid <= 1'b1;
        free_cell <= free_queue[free_read_index];
      end else if (free_ready) begin
        free_valid <= 1'b0;
      end

      free_count <= free_count + (FREE_BITS + 1)'(free_push) - (FREE_BITS + 1)'(free_load);
      free_reserved <= free_reserved + (FREE_BITS + 1)'(request_load && current_frees && current_final)
                       - (FREE_BITS + 1)'(free_valid && free_ready);
    end
  end

  // Shared end cell
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      end_cell_valid <= 1'b0;
      end_cell <= '0;
    end else if (descriptor_valid && ends_inside) begin
      end_cell_valid <= 1'b1;
      end_cell <= desc_cell;
    end else if (read_resp_valid && response_tag.shared) begin
      end_cell_valid <= 1'b0;
    end
  end

  // Interface checks
  assert property (@(posedge clk) disable iff (!rst_n) !dispatch_valid || idle)
    else $error("builder %0d: dispatch while a segment is in progress", CHANNEL);
  assert property (@(posedge clk) disable iff (!rst_n) !next_load || !next_valid || promote)
    else $error("builder %0d: grant loaded into a full slot", CHANNEL);
  assert property (@(posedge clk) disable iff (!rst_n) !response_valid || claim_waiting)
    else $error("builder %0d: claim response without a claim", CHANNEL);
  assert property (@(posedge clk) disable iff (!rst_n) !desc_resp_valid || desc_busy)
    else $error("builder %0d: descriptor response without a request", CHANNEL);
  assert property (@(posedge clk) disable iff (!rst_n)
                   !descriptor_valid || (walk_offset <= descriptor_count))
    else $error("builder %0d: claimed offset beyond the bytes of cell %0d", CHANNEL, desc_cell);
  assert property (@(posedge clk) disable iff (!rst_n) read_resp_valid == tag_valid[BANK_READ_LATENCY-1])
    else $error("builder %0d: bank read response out of step with its request", CHANNEL);
  assert property (@(posedge clk) disable iff (!rst_n) !(free_valid && walk_busy))
    else $error("builder %0d: free of cell %0d offered while the walk is busy", CHANNEL, free_cell);

  // Fill loop, one word per cycle
  // Room is an empty spare register rather than burst_ready, because the spare takes the word
  // whenever the output register is held.
  assert property (@(posedge clk) disable iff (!rst_n)
                   (fill_state inside {FILL_HEADER0, FILL_HEADER1, FILL_BODY}) && !spare_valid
                   && ((fill_state != FILL_BODY)
                       || ((data_left != '0) ? (stage_count != '0)
                           : (claims_done || (queue_dry && !(pad_words[5] && (grant_left[15:2] != '0))))))
                   |-> fill_emit)
    else $error("builder %0d: no word from the fill loop with room, %0d data bytes and %0d grant bytes left",
                CHANNEL, data_left, grant_left);

endmodule
