// Reference model of the usmac queues and segment format, used by the top-level testbench
package usmac_model;

  // Sizes
  localparam int CHANNELS = 4;
  localparam int FLOWS = 64;
  localparam int CELLS = 512;
  localparam int HEADER_BYTES = 8;
  localparam int MAX_FRAME_BYTES = 2047;
  localparam int SEQUENCE_MODULO = 8192;
  localparam int CONTINUATION_PAD_WORDS = 32;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_VERSION = 12'h004;
  localparam logic [11:0] ADDR_LEAD = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_TIMEBASE = 12'h010;
  localparam logic [11:0] ADDR_FRAMES_IN = 12'h014;
  localparam logic [11:0] ADDR_FRAMES_DROPPED = 12'h018;

  localparam logic [31:0] ID_VALUE = 32'h5553_4D43;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;
  localparam logic [31:0] LEAD_RESET = 32'h0000_0010;
  localparam logic [31:0] LEAD_MASK = 32'h0000_FFFF;
  localparam logic [31:0] PROFILE_RESET = 32'h80FF_3FFF;
  localparam logic [31:0] PROFILE_MASK = 32'h80FF_3FFF;

  function automatic logic [11:0] profile_address(int channel);
    return 12'h100 + 12'(channel * 32);
  endfunction

  function automatic logic [11:0] dispatched_address(int channel);
    return 12'h104 + 12'(channel * 32);
  endfunction

  function automatic logic [11:0] late_address(int channel);
    return 12'h108 + 12'(channel * 32);
  endfunction

  function automatic logic [11:0] short_address(int channel);
    return 12'h10C + 12'(channel * 32);
  endfunction

  function automatic logic [11:0] oversize_address(int channel);
    return 12'h110 + 12'(channel * 32);
  endfunction

  // Strobed write of a register
  function automatic logic [31:0] apply_write(logic [31:0] old_value, logic [31:0] data,
                                              logic [3:0] strobe, logic [31:0] mask);
    logic [31:0] merged;
    for (int i = 0; i < 4; i++)
      merged[8*i +: 8] = strobe[i] ? data[8*i +: 8] : old_value[8*i +: 8];
    return merged & mask;
  endfunction

  // HCS, CRC-16/CCITT-FALSE
  function automatic logic [15:0] crc16(byte unsigned data[$]);
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (data[i]) begin
      crc = crc ^ {data[i], 8'h00};
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[15] ? {crc[14:0], 1'b0} ^ 16'h1021 : {crc[14:0], 1'b0};
    end
    return crc;
  endfunction

  // Release rule, in 24-bit timebase arithmetic
  function automatic logic [23:0] release_tick(logic [23:0] dispatch_time, logic [15:0] lead);
    return dispatch_time - 24'(lead);
  endfunction

  function automatic logic [23:0] release_difference(logic [31:0] timebase, logic [23:0] dispatch_time,
                                                     logic [15:0] lead);
    return timebase[23:0] - release_tick(dispatch_time, lead);
  endfunction

  function automatic bit release_reached(logic [31:0] timebase, logic [23:0] dispatch_time,
                                         logic [15:0] lead);
    return release_difference(timebase, dispatch_time, lead) < 24'h80_0000;
  endfunction

  // Grant and its segment
  class segment;
    int number;
    int channel;
    int flow;
    int length;
    longint offered_cycle;
    byte unsigned pad;
    byte unsigned bytes[$];
    longint byte_cycle[$];
    longint first_valid_cycle;
    bit timing_checks;
    logic [23:0] dispatch_time;
    longint release_edges[$];

    // 0 on time, 1 late, 2 unknown, 3 still in the future
    int late_class;

    // Filled in by the scoreboard
    bit checked;
    int sequence_number;
    bit pointer_valid;
    int pointer;
    int request;
    int data_bytes;

    function new(int number, int channel, int flow, int length, longint offered_cycle);
      this.number = number;
      this.channel = channel;
      this.flow = flow;
      this.length = length;
      this.offered_cycle = offered_cycle;
      first_valid_cycle = -1;
      sequence_number = -1;
    endfunction
  endclass

  // Data or pad run of a payload
  typedef struct {
    bit pad;
    int first;
    int last;
    longint stream_position;
  } payload_piece;

  // Byte stream of one flow
  class flow_stream;
    byte unsigned bytes[$];
    longint position;
    longint appended;
    longint frame_begin[$];
    longint frame_end[$];
    longint frame_done[$];
    int next_sequence;

    function void clear();
      bytes.delete();
      frame_begin.delete();
      frame_end.delete();
      frame_done.delete();
      position = 0;
      appended = 0;
      next_sequence = 0;
    endfunction

    function void add_frame(byte unsigned data[$], longint cycle);
      foreach (data[i]) bytes.push_back(data[i]);
      frame_begin.push_back(appended);
      appended += data.size();
      frame_end.push_back(appended);
      frame_done.push_back(cycle);
    endfunction

    function longint depth();
      return appended - position;
    endfunction

    function byte unsigned byte_at(longint stream_position);
      int index;
      index = int'(stream_position - position);
      return bytes[index];
    endfunction

    // Head state at a position
    function void head_state(longint stream_position, output bit start_of_frame, output int left);
      start_of_frame = 1;
      left = 0;
      foreach (frame_end[i])
        if (stream_position < frame_end[i]) begin
          start_of_frame = stream_position == frame_begin[i];
          left = int'(frame_end[i] - stream_position);
          return;
        end
    endfunction

    // Bytes of the frames whose last beat the host handed over at or before this cycle
    function longint appended_by(longint cycle);
      for (int i = frame_done.size() - 1; i >= 0; i--)
        if (frame_done[i] <= cycle)
          return frame_end[i];
      return position;
    endfunction

    function int frame_at(longint stream_position);
      foreach (frame_end[i])
        if (stream_position < frame_end[i])
          return i;
      return -1;
    endfunction

    function longint done_cycle_of(longint stream_position);
      foreach (frame_end[i])
        if (stream_position < frame_end[i])
          return frame_done[i];
      return -1;
    endfunction

    function void consume(longint count);
      for (longint i = 0; i < count; i++)
        void'(bytes.pop_front());
      position += count;
      while (frame_end.size() && frame_end[0] <= position) begin
        void'(frame_begin.pop_front());
        void'(frame_end.pop_front());
        void'(frame_done.pop_front());
      end
    endfunction
  endclass

  class scoreboard;
    flow_stream flows[FLOWS];
    segment waiting[FLOWS][$];
    segment grants[FLOWS][$];
    int errors;
    int segments_checked;
    longint data_bytes_checked;
    longint frames_appended;
    longint frames_dropped;
    longint pad_runs_before_data;
    int pad_words_worst;

    // Slack, in clk cycles, for the append after the last beat and the header path
    int request_margin;

    // Pad words beyond the continuation interval before a complete frame's data starts
    // A frame's append reaches the flow table a few cycles after its last beat, so a continuation
    // that reads the row just before then returns 0 and another interval of pad follows. A later
    // continuation that succeeds still waits for a descriptor read and a 4-cycle bank read. We allow
    // one pad word per cycle of those two latencies, about 6 and 10 cycles.
    int pad_allowance;

    function new();
      foreach (flows[i]) flows[i] = new();
      request_margin = 256;
      pad_allowance = 16;
      reset();
    endfunction

    function void error(string text);
      errors++;
      $display("ERROR %s", text);
    endfunction

    // Core reset empties every queue and restarts the sequence numbers
    function void reset();
      foreach (flows[i]) begin
        flows[i].clear();
        waiting[i].delete();
        grants[i].delete();
      end
    endfunction

    function void note_grant(segment item);
      grants[item.flow].push_back(item);
    endfunction

    function void add_frame(int flow, byte unsigned data[$], longint cycle);
      if (data.size() > MAX_FRAME_BYTES) begin
        frames_dropped++;
        return;
      end
      frames_appended++;
      flows[flow].add_frame(data, cycle);
    endfunction

    function void take(segment item);
      if (item.bytes.size() != item.length) begin
        error($sformatf("channel %0d grant %0d: %0d bytes sent for a %0d-byte grant",
                        item.channel, item.number, item.bytes.size(), item.length));
        return;
      end
      if (item.length < HEADER_BYTES) begin
        check_short(item);
        return;
      end
      item.sequence_number = {item.bytes[1][4:0], item.bytes[0]};
      waiting[item.flow].push_back(item);
      service(item.flow);
      if (waiting[item.flow].size() > 8)
        error($sformatf("flow %0d: sequence number %0d never arrived (%0d segments wait)", item.flow,
                        flows[item.flow].next_sequence, waiting[item.flow].size()));
    endfunction

    function void check_short(segment item);
      foreach (item.bytes[i])
        if (item.bytes[i] != item.pad) begin
          error($sformatf("channel %0d grant %0d (%0d bytes): byte %0d is 0x%02x, pad is 0x%02x",
                          item.channel, item.number, item.length, i, item.bytes[i], item.pad));
          return;
        end
      item.checked = 1;
    endfunction

    // Segments of one flow are checked in sequence order, which is claim order
    function void service(int flow);
      bit found;
      do begin
        found = 0;
        for (int i = 0; i < waiting[flow].size(); i++)
          if (waiting[flow][i].sequence_number == flows[flow].next_sequence) begin
            segment item = waiting[flow][i];
            waiting[flow].delete(i);
            check_segment(item);
            flows[flow].next_sequence = (flows[flow].next_sequence + 1) % SEQUENCE_MODULO;
            found = 1;
            break;
          end
      end while (found);
    endfunction

    // First cycle in which a grant of the flow on another channel may have been dispatched after this
    // one. Its continuations are refused from then on.
    function longint later_grant_cycle(segment item);
      longint first = -1;
      foreach (grants[item.flow][i]) begin
        segment other = grants[item.flow][i];
        bit earlier = 0;
        if (other == item || other.channel == item.channel)
          continue;
        if (other.first_valid_cycle >= 0 && other.first_valid_cycle < item.offered_cycle)
          earlier = 1;
        if (other.length >= HEADER_BYTES && other.bytes.size() >= 2) begin
          int difference = ({other.bytes[1][4:0], other.bytes[0]} - item.sequence_number + SEQUENCE_MODULO)
                           % SEQUENCE_MODULO;
          earlier = difference >= SEQUENCE_MODULO / 2;
        end
        if (!earlier && (first < 0 || other.offered_cycle < first))
          first = other.offered_cycle;
      end
      return first;
    endfunction

    function void add_piece(ref payload_piece pieces[$], input bit pad, input int first, input int last,
                            input longint stream_position);
      if (pad && pieces.size() && pieces[$].pad && pieces[$].last == first) begin
        pieces[$].last = last;
        return;
      end
      pieces.push_back('{pad, first, last, stream_position});
    endfunction

    // Payload parse
    // At a frame boundary the next bytes are the flow's next frame, whole or cut at the segment's end,
    // or pad up to the next word boundary of the segment. The frame is tried first and the pad only
    // when the rest of the payload does not parse, so a frame that begins with pad bytes is still
    // placed right. A frame after a pad run comes from a poll, which needs at least 4 bytes of the
    // grant left, so no frame is tried there in the last word. Otherwise a frame that begins with the
    // pad byte would be taken for the last pad bytes of a segment.
    function bit parse_payload(segment item, flow_stream stream, bit start_of_frame, int left, int room,
                               ref payload_piece pieces[$], output string failure, output longint stopped);
      int offset = 0;
      longint position = stream.position;
      int choice_offset [$];
      longint choice_position [$];
      int choice_pieces [$];
      int furthest = -1;

      pieces.delete();
      failure = "";
      stopped = position;

      // Rest of the frame at the head
      if (!start_of_frame) begin
        int count = left < room ? left : room;
        for (int i = 0; i < count; i++)
          if (item.bytes[HEADER_BYTES + i] != stream.byte_at(position + i)) begin
            failure = $sformatf("payload byte %0d is 0x%02x in cycle %0d, the frame at the head continues with 0x%02x",
                                i, item.bytes[HEADER_BYTES + i], item.byte_cycle[HEADER_BYTES + i],
                                stream.byte_at(position + i));
            stopped = position + i;
            return 0;
          end
        add_piece(pieces, 0, 0, count, position);
        offset = count;
        position += count;
      end

      while (offset < room) begin
        int index = stream.frame_at(position);
        int frame_count = 0;
        int frame_mismatch = -1;
        int pad_end = ((HEADER_BYTES + offset) / 4 + 1) * 4 - HEADER_BYTES;
        int pad_mismatch = -1;

        if (pad_end > room)
          pad_end = room;
        if (pieces.size() && pieces[$].pad && room - offset < 4)
          index = -1;
        if (index >= 0) begin
          frame_count = int'(stream.frame_end[index] - position);
          if (frame_count > room - offset)
            frame_count = room - offset;
          for (int i = 0; i < frame_count && frame_mismatch < 0; i++)
            if (item.bytes[HEADER_BYTES + offset + i] != stream.byte_at(position + i))
              frame_mismatch = offset + i;
        end
        for (int i = offset; i < pad_end && pad_mismatch < 0; i++)
          if (item.bytes[HEADER_BYTES + i] != item.pad)
            pad_mismatch = i;

        if (index >= 0 && frame_mismatch < 0 && pad_mismatch < 0) begin
          choice_offset.push_back(offset);
          choice_position.push_back(position);
          choice_pieces.push_back(pieces.size());
        end
        if (index >= 0 && frame_mismatch < 0) begin
          add_piece(pieces, 0, offset, offset + frame_count, position);
          offset += frame_count;
          position += frame_count;
          continue;
        end
        if (pad_mismatch < 0) begin
          add_piece(pieces, 1, offset, pad_end, position);
          offset = pad_end;
          continue;
        end

        // Dead end
        if (offset > furthest) begin
          furthest = offset;
          stopped = position;
          failure = $sformatf("from payload byte %0d (cycle %0d) neither pad 0x%02x fits (byte %0d is 0x%02x)", offset,
                              item.byte_cycle[HEADER_BYTES + offset], item.pad, pad_mismatch,
                              item.bytes[HEADER_BYTES + pad_mismatch]);
          if (index >= 0)
            failure = $sformatf("%s nor the flow's next frame at stream byte %0d (byte %0d is 0x%02x, expected 0x%02x)",
                                failure, position, frame_mismatch, item.bytes[HEADER_BYTES + frame_mismatch],
                                stream.byte_at(position + frame_mismatch - offset));
          else
            failure = {failure, ", and no frame of the flow is left"};
        end
        if (!choice_offset.size())
          return 0;
        offset = choice_offset.pop_back();
        position = choice_position.pop_back();
        while (pieces.size() > choice_pieces[$])
          void'(pieces.pop_back());
        void'(choice_pieces.pop_back());
        pad_end = ((HEADER_BYTES + offset) / 4 + 1) * 4 - HEADER_BYTES;
        if (pad_end > room)
          pad_end = room;
        add_piece(pieces, 1, offset, pad_end, position);
        offset = pad_end;
      end
      stopped = position;
      return 1;
    endfunction

    function void check_segment(segment item);
      flow_stream stream = flows[item.flow];
      string name;
      string failure;
      byte unsigned header[$];
      payload_piece pieces[$];
      int room;
      int data_bytes;
      bit start_of_frame;
      int left;
      int expected_pointer;
      bit expected_valid;
      longint stopped;
      longint after;
      longint claimed;
      longint later_cycle;
      logic [15:0] hcs;

      name = $sformatf("channel %0d grant %0d flow %0d seq %0d (%0d bytes)", item.channel, item.number,
                       item.flow, item.sequence_number, item.length);
      room = item.length - HEADER_BYTES;
      for (int i = 0; i < 8; i++) header.push_back(item.bytes[i]);

      // Header fields
      item.pointer_valid = header[1][5];
      item.pointer = {header[3], header[2]};
      item.request = {header[5], header[4]};
      hcs = crc16(header[0:5]);
      if (header[6] != hcs[15:8] || header[7] != hcs[7:0])
        error($sformatf("%s: HCS 0x%02x%02x, expected 0x%04x", name, header[6], header[7], hcs));
      if (header[1][7:6] != 0)
        error($sformatf("%s: header bits 15:14 are %0d", name, header[1][7:6]));
      if (item.request[15])
        error($sformatf("%s: request bit 15 set (0x%04x)", name, item.request));

      // Pointer from the head position before the claim
      stream.head_state(stream.position, start_of_frame, left);
      expected_pointer = start_of_frame ? 0 : left;
      expected_valid = expected_pointer < room;
      if (!expected_valid)
        expected_pointer = 0;
      if (item.pointer_valid != expected_valid || item.pointer != expected_pointer)
        error($sformatf("%s: pointer %0d valid %0d, expected %0d valid %0d (head at frame start %0d, %0d left)",
                        name, item.pointer, item.pointer_valid, expected_pointer, expected_valid, start_of_frame,
                        left));

      // Frames and pad runs
      if (!parse_payload(item, stream, start_of_frame, left, room, pieces, failure, stopped)) begin
        error($sformatf("%s: %s", name, failure));
        item.data_bytes = int'(stopped - stream.position);
        stream.consume(stopped - stream.position);
        return;
      end
      data_bytes = int'(stopped - stream.position);
      item.data_bytes = data_bytes;

      // Data after its frame
      foreach (pieces[k])
        if (!pieces[k].pad)
          for (int i = pieces[k].first; i < pieces[k].last; i++) begin
            longint done = stream.done_cycle_of(pieces[k].stream_position + i - pieces[k].first);
            if (done >= item.byte_cycle[HEADER_BYTES + i]) begin
              error($sformatf("%s: payload byte %0d sent in cycle %0d, its frame ended in cycle %0d", name, i,
                              item.byte_cycle[HEADER_BYTES + i], done));
              break;
            end
          end

      // Pad only behind the first claim
      // The first claim takes every byte queued at its dispatch, so no pad run may begin before the
      // end of frames that were complete long before the first word.
      if (item.timing_checks) begin
        claimed = stream.appended_by(item.first_valid_cycle - request_margin);
        foreach (pieces[k])
          if (pieces[k].pad && pieces[k].stream_position < claimed) begin
            error($sformatf("%s: pad from payload byte %0d in cycle %0d, with %0d bytes of the flow queued long before",
                            name, pieces[k].first, item.byte_cycle[HEADER_BYTES + pieces[k].first],
                            claimed - pieces[k].stream_position));
            break;
          end
      end

      // Pad while a whole frame waits
      later_cycle = later_grant_cycle(item);
      foreach (pieces[k]) begin
        int index;
        int words = 0;
        longint done;
        if (!pieces[k].pad)
          continue;
        index = stream.frame_at(pieces[k].stream_position);
        if (index < 0)
          continue;
        done = stream.frame_done[index];
        for (int i = pieces[k].first; i < pieces[k].last; i++) begin
          longint word_cycle = item.byte_cycle[HEADER_BYTES + i];
          if ((HEADER_BYTES + i) % 4 == 0 && word_cycle > done && (later_cycle < 0 || word_cycle < later_cycle))
            words++;
        end
        if (words > pad_words_worst)
          pad_words_worst = words;
        if (words > CONTINUATION_PAD_WORDS + pad_allowance)
          error($sformatf("%s: %0d pad words from payload byte %0d after the flow's next frame was complete in cycle %0d, limit %0d",
                          name, words, pieces[k].first, done, CONTINUATION_PAD_WORDS + pad_allowance));
        if (k + 1 < pieces.size())
          pad_runs_before_data++;
      end

      // Request field
      after = stream.position + data_bytes;
      if (item.request > 0 && data_bytes != room)
        error($sformatf("%s: request %0d with only %0d of %0d bytes of room filled", name, item.request,
                        data_bytes, room));
      if (item.request > 0 && item.request > stream.appended_by(item.first_valid_cycle) - after)
        error($sformatf("%s: request %0d, but at most %0d bytes were queued after the claim", name,
                        item.request, stream.appended_by(item.first_valid_cycle) - after));
      if (item.timing_checks
          && item.request < stream.appended_by(item.first_valid_cycle - request_margin) - after)
        error($sformatf("%s: request %0d, but %0d bytes were queued long before", name, item.request,
                        stream.appended_by(item.first_valid_cycle - request_margin) - after));

      data_bytes_checked += data_bytes;
      segments_checked++;
      stream.consume(data_bytes);
      item.checked = 1;
    endfunction
  endclass

endpackage
