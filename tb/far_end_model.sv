`timescale 1ns / 1ps

module far_end_model (
  input  logic        clock,
  input  logic        block_reset,
  output logic [31:0] framer_rx_data,
  output logic        framer_rx_start,
  output logic        framer_rx_end,
  output logic [3:0]  framer_rx_byte_enable,
  output logic        framer_rx_valid,
  input  logic        framer_rx_ready,
  input  logic [31:0] framer_tx_data,
  input  logic        framer_tx_start,
  input  logic        framer_tx_end,
  input  logic [3:0]  framer_tx_byte_enable,
  input  logic        framer_tx_valid,
  output logic        framer_tx_ready
);

  import fc_words_pkg::*;
  import fc_frame_pkg::*;
  import line_message_pkg::*;
  import penola_fcx_model::*;

  typedef enum {GUARD, SYNCHRONISING, ACTIVE} transmit_state_t;

  // settings
  int keep_alive = 1000;
  int block_keep_alive = KEEP_ALIVE_RESET;
  bit guard_checkable = 1;
  int ready_low_percent = 0;
  bit ready_stuck_low = 0;
  int valid_low_percent = 0;
  int drain_percent = 100;
  bit drain_paused = 0;
  int drop_acknowledges = 0;
  int acknowledge_delay = 0;
  longint acknowledge_edge = 0;
  int lose_frames_from_block = 0;
  longint straddle_edge = -1;
  bit straddle_ended = 1;
  frame_fault_t frame_faults[$];
  extra_message_t extra_messages[$];

  longint cycle = 0;

  // receive side, messages from the block
  bit receive_synchronised = 0;
  int expected_sequence = 0;
  int expected_sent = 0;
  int free_charge = BUFFER_BLOCKS;
  int freed = 0;
  int held_charge[$];
  int held_words[$];
  int peak_frames_held = 0;
  bit acknowledge_owed = 0;
  int missing_frames = 0;
  int missing_charge = 0;
  bit in_message = 0;
  bit began_in_guard = 0;
  line_word_t incoming[$];
  bit block_active = 0;
  bit block_talking = 0;
  longint block_reset_edge = 0;
  int block_silence = 0;
  longint delivered_edge[$];
  int delivered_words[$];
  int restarts_seen = 0;

  // transmit side, messages to the block
  transmit_state_t transmit_state = SYNCHRONISING;
  int sequence_number = 0;
  int sent = 0;
  int credit_blocks = 0;
  int lowest_credit = BUFFER_BLOCKS;
  int last_freed_taken = 0;
  int freed_reported = -1;
  bit restart_now = 1;
  longint guard_end = 0;
  longint last_message_edge = 0;
  bit block_lost = 0;
  fc_frame send_queue[$];
  line_word_t outgoing[$];
  fc_frame outgoing_frame;

  function automatic void queue_frame(fc_frame frame);
    send_queue.push_back(frame);
  endfunction

  function automatic int free_blocks();
    return free_charge;
  endfunction

  function automatic bit synchronized();
    return transmit_state == ACTIVE && receive_synchronised && block_active && !block_lost;
  endfunction

  function automatic bit settled();
    return synchronized() && send_queue.size() == 0 && outgoing.size() == 0 && frame_faults.size() == 0 &&
           extra_messages.size() == 0 && held_charge.size() == 0 && credit_blocks == BUFFER_BLOCKS &&
           missing_frames == 0 && freed_reported == freed && !in_message;
  endfunction

  // a reset of the block loses its partial message, and frames wait for a new restart
  function automatic void block_reset_seen();
    in_message = 0;
    incoming.delete();
    block_lost = 1;
    block_active = 0;
    block_talking = 0;
    block_reset_edge = cycle;
    guard_checkable = 1;
    block_keep_alive = KEEP_ALIVE_RESET;
    missing_frames = 0;
    missing_charge = 0;
  endfunction

  // the far end resets itself, clears its counts and buffer, and keeps its guard before it talks again
  function automatic void restart();
    int words_gone = 0;
    if (outgoing.size() > 0 && !outgoing[0].start)
      cut_message_outcome();
    outgoing.delete();
    outgoing_frame = null;
    transmit_state = GUARD;
    guard_end = cycle + 2 * keep_alive;
    sequence_number = 0;
    sent = 0;
    credit_blocks = 0;
    last_freed_taken = 0;
    freed = 0;
    freed_reported = -1;
    receive_synchronised = 0;
    expected_sequence = 0;
    expected_sent = 0;
    free_charge = BUFFER_BLOCKS;
    held_charge.delete();
    held_words.delete();
    acknowledge_owed = 0;
    missing_frames = 0;
    missing_charge = 0;
  endfunction

  // a message left unfinished at a reset of the far end, as the block will judge it
  int outgoing_words_sent = 0;
  int outgoing_kind = 0;

  function automatic void cut_message_outcome();
    if (outgoing_kind == KIND_FRAME && outgoing_words_sent >= 3)
      count('h029);
    else
      count('h028);
  endfunction

  // messages to the block
  function automatic line_header_t new_header(int kind);
    line_header_t header;
    header.kind = kind;
    header.active = transmit_state == ACTIVE;
    header.synchronised = receive_synchronised;
    header.sof_code = 0;
    header.charge = 0;
    header.size = kind == KIND_ACKNOWLEDGE ? free_charge : 0;
    header.sequence_number = sequence_number;
    header.sent = sent;
    header.freed = freed;
    return header;
  endfunction

  function automatic void short_message(int kind, ref line_word_t words[$]);
    line_header_t header = new_header(kind);
    push_header(words, header);
    words[words.size() - 1].last = 1;
    freed_reported = freed;
  endfunction

  // one bit of the header outside its type field, so the CRC is what fails
  function automatic void flip_header_bit(ref line_word_t words[$]);
    int position = $urandom_range(28 + 64 - 1);
    if (position < 28)
      words[0].data[position] ^= 1'b1;
    else
      words[1 + (position - 28) / 32].data[(position - 28) % 32] ^= 1'b1;
  endfunction

  function automatic void frame_message(ref line_word_t words[$]);
    fc_frame frame = send_queue.pop_front();
    frame_fault_t fault = frame_faults.size() > 0 ? frame_faults.pop_front() : NO_FAULT;
    frame_words(words, frame, fault);
  endfunction

  function automatic void frame_words(ref line_word_t words[$], input fc_frame frame, input frame_fault_t fault);
    line_header_t header = new_header(KIND_FRAME);
    int length = frame.data.size();
    int charge = frame_charge(length, DESCRIPTORS);
    line_word_t trailer = line_word(32'(frame.eof_code));
    int cut;

    if (fault == BAD_CHARGE)
      charge++;
    header.sof_code = frame.sof_code;
    header.charge = charge;
    header.size = length;
    push_header(words, header);
    foreach (frame.data[index])
      words.push_back(line_word(frame.data[index]));
    words.push_back(trailer);
    words[words.size() - 1].last = 1;
    freed_reported = freed;
    sequence_number = (sequence_number + 1) % SEQUENCE_MODULUS;
    sent = (sent + charge) % COUNT_MODULUS;
    credit_blocks -= charge;
    if (credit_blocks < lowest_credit)
      lowest_credit = credit_blocks;

    outgoing_frame = null;
    case (fault)
      NO_FAULT: outgoing_frame = frame;
      DROP: begin
        words.delete();
        count('h024);
      end
      CORRUPT: begin
        flip_header_bit(words);
        count('h025);
        count('h024);
      end
      CUT_HEADER, CUT, START_INSIDE: begin
        cut = fault == CUT_HEADER ? 0 : $urandom_range(1, length - 1);
        words = words[0:2 + cut];
        words[words.size() - 1].last = fault != START_INSIDE;
        count('h029);
      end
      START_AT_TRAILER: begin
        words[words.size() - 1] = flagged_word(1, 1);
        words[words.size() - 1].data = 32'($urandom_range(3));
        count('h029);
        count('h028);
      end
      START_IN_HEADER: begin
        words = words[0:$urandom_range(1)];
        count('h028);
        count('h024);
      end
      LONG: begin
        words[words.size() - 1].last = 0;
        words.push_back(line_word($urandom()));
        words[words.size() - 1].last = 1;
        count('h029);
      end
      BAD_TRAILER: begin
        words[words.size() - 1].data[3 + $urandom_range(28)] = 1'b1;
        count('h029);
      end
      BAD_DATA_ENABLE: begin
        words[3 + $urandom_range(length)].byte_enable = 4'b0111;
        count('h028);
      end
      BAD_CHARGE: count('h029);
      IGNORE_CREDIT: count('h02A);
      default: ;
    endcase
  endfunction

  function automatic line_word_t flagged_word(bit start, bit last);
    line_word_t word = line_word($urandom());
    word.start = start;
    word.last = last;
    return word;
  endfunction

  // short malformed messages and runs of stray words back to back, each counted once; a message left open is
  // cut by the start of the next one and counted then, and the burst neither begins nor ends with stray words
  // because they would join a run next to it
  function automatic void malformed_burst(ref line_word_t words[$], input int items);
    line_word_t header[$];
    line_header_t fields;
    fc_frame frame;
    bit open = 0;
    bit stray = 1;
    repeat (items) begin
      case ($urandom_range(6))
        0: begin
          words.push_back(flagged_word(1, 1));
          count('h028, open ? 2 : 1);
          open = 0;
          stray = 0;
        end
        1: begin
          words.push_back(flagged_word(1, 0));
          if (chance(50))
            words.push_back(flagged_word(0, 0));
          if (open)
            count('h028);
          open = 1;
          stray = 0;
        end
        2: begin
          words.push_back(flagged_word(1, 0));
          words.push_back(flagged_word(0, 1));
          count('h028, open ? 2 : 1);
          open = 0;
          stray = 0;
        end
        3: if (!open && !stray) begin
          repeat (random_range(1, 3))
            words.push_back(flagged_word(0, 0));
          count('h028);
          stray = 1;
        end
        4: begin
          header.delete();
          short_message(KIND_CREDIT, header);
          header[$urandom_range(2)].byte_enable = 4'(1 << $urandom_range(3)) ^ 4'b1111;
          foreach (header[index])
            words.push_back(header[index]);
          count('h028, open ? 2 : 1);
          open = 0;
          stray = 0;
        end
        5: begin
          header.delete();
          frame = new();
          frame.fill(random_range(1, 3));
          frame_words(header, frame, BAD_DATA_ENABLE);
          foreach (header[index])
            words.push_back(header[index]);
          if (open)
            count('h028);
          open = 0;
          stray = 0;
        end
        default: begin
          header.delete();
          fields = new_header(KIND_CREDIT);
          fields.kind = 5 + $urandom_range(10);
          push_header(header, fields);
          header[2].last = 1;
          foreach (header[index])
            words.push_back(header[index]);
          count('h028, open ? 2 : 1);
          open = 0;
          stray = 0;
        end
      endcase
    end
    if (open || stray) begin
      words.push_back(flagged_word(1, 1));
      count('h028, open ? 2 : 1);
    end
  endfunction

  function automatic void extra_message(extra_message_t kind, ref line_word_t words[$]);
    line_header_t header = new_header(KIND_CREDIT);
    fc_frame frame;
    case (kind)
      STRAY_WORDS: begin
        words.push_back(line_word($urandom()));
        words.push_back(line_word($urandom()));
        count('h028);
      end
      HEADER_ENABLE: begin
        short_message(KIND_CREDIT, words);
        words[1].byte_enable = 4'b1110;
        count('h028);
      end
      SHORT_HEADER: begin
        short_message(KIND_CREDIT, words);
        void'(words.pop_back());
        words[1].last = 1;
        count('h028);
      end
      UNKNOWN_KIND: begin
        header.kind = 7;
        push_header(words, header);
        words[2].last = 1;
        count('h028);
      end
      LONG_CREDIT: begin
        short_message(KIND_CREDIT, words);
        words[2].last = 0;
        words.push_back(line_word(0));
        words[3].last = 1;
        count('h028);
      end
      EXCESS_RETURN: begin
        header.freed = (freed + 900) % COUNT_MODULUS;
        push_header(words, header);
        words[2].last = 1;
        count('h026);
      end
      SEQUENCE_JUMP: begin
        sequence_number = (sequence_number + 100) % SEQUENCE_MODULUS;
        short_message(KIND_CREDIT, words);
        count('h027);
      end
      DUPLICATE_ACKNOWLEDGE: begin
        header = new_header(KIND_ACKNOWLEDGE);
        header.size = BUFFER_BLOCKS;
        push_header(words, header);
        words[2].last = 1;
      end
      DUPLICATE_RESTART: begin
        header = new_header(KIND_RESTART);
        header.active = 0;
        push_header(words, header);
        words[2].last = 1;
      end
      FALSE_UNSYNCHRONISED: begin
        header.synchronised = 0;
        push_header(words, header);
        words[2].last = 1;
      end
      CORRUPT_CREDIT: begin
        short_message(KIND_CREDIT, words);
        flip_header_bit(words);
        count('h025);
      end
      DROP_CREDIT: short_message(KIND_CREDIT, words);
      MALFORMED_BURST: malformed_burst(words, 24);
      // a one-word frame with a bad byte enable, then a short message and three starts that each cut the one
      // before, so that five malformed messages end within five words and must still be counted one by one
      MALFORMED_CLUSTER: begin
        frame = new();
        frame.fill(1);
        frame_words(words, frame, BAD_DATA_ENABLE);
        words.push_back(flagged_word(1, 1));
        words.push_back(flagged_word(1, 0));
        words.push_back(flagged_word(1, 0));
        words.push_back(flagged_word(1, 1));
        count('h028, 4);
      end
      MUTED_FRAME: begin
        header = new_header(KIND_FRAME);
        header.charge = minimum_charge(DESCRIPTORS);
        header.size = random_range(20, 200);
        push_header(words, header);
        repeat (header.size + 1)
          words.push_back(line_word($urandom()));
        words[words.size() - 1].last = chance(50);
        words[$urandom_range(2)].byte_enable = 4'b0000;
        count('h028);
      end
      INACTIVE_FRAME: begin
        header = new_header(KIND_FRAME);
        header.active = 0;
        header.sequence_number = (sequence_number + 5) % SEQUENCE_MODULUS;
        header.sent = (sent + 100) % COUNT_MODULUS;
        header.size = random_range(1, 100);
        header.charge = frame_charge(header.size, DESCRIPTORS);
        push_header(words, header);
        repeat (header.size + 1)
          words.push_back(line_word($urandom()));
        words[words.size() - 1].data = 0;
        words[words.size() - 1].last = 1;
        count('h029);
      end
      STRAY_ENDS: begin
        repeat (random_range(2, 4))
          words.push_back(flagged_word(0, chance(50)));
        words[0].last = 1;
        count('h028);
      end
      default: ;
    endcase
    if (kind == DROP_CREDIT)
      words.delete();
  endfunction

  // between messages, in the order of the line protocol
  function automatic void choose_message();
    int reported;
    line_header_t header;
    outgoing_kind = 0;
    outgoing_words_sent = 0;

    // a full-size frame message that begins in the block's guard and ends after it, dropped whole; without its
    // end it is cut by the start of the next message
    if (straddle_edge >= 0 && cycle >= straddle_edge) begin
      straddle_edge = -1;
      header = new_header(KIND_FRAME);
      header.charge = FULL_FRAME_BLOCKS;
      header.size = MAX_DATA_WORDS;
      push_header(outgoing, header);
      repeat (MAX_DATA_WORDS)
        outgoing.push_back(line_word($urandom()));
      outgoing.push_back(line_word(0));
      outgoing[outgoing.size() - 1].last = straddle_ended;
      last_message_edge = cycle;
      return;
    end

    if (transmit_state == GUARD) begin
      if (cycle < guard_end)
        return;
      transmit_state = SYNCHRONISING;
      restart_now = 1;
    end

    if (acknowledge_owed && cycle >= acknowledge_edge) begin
      acknowledge_owed = 0;
      short_message(KIND_ACKNOWLEDGE, outgoing);
      if (drop_acknowledges > 0) begin
        drop_acknowledges--;
        outgoing.delete();
      end
    end else if (transmit_state == SYNCHRONISING &&
                 (restart_now || cycle - last_message_edge >= keep_alive || freed != freed_reported)) begin
      restart_now = 0;
      short_message(KIND_RESTART, outgoing);
    end else if (transmit_state == ACTIVE && !block_lost && extra_messages.size() > 0) begin
      reported = freed_reported;
      extra_message(extra_messages.pop_front(), outgoing);
      freed_reported = reported;
    end else if (transmit_state == ACTIVE && !block_lost && next_frame_allowed()) begin
      outgoing_kind = KIND_FRAME;
      frame_message(outgoing);
    end else if (transmit_state == ACTIVE && (freed != freed_reported || cycle - last_message_edge >= keep_alive)) begin
      short_message(KIND_CREDIT, outgoing);
    end else begin
      return;
    end
    last_message_edge = cycle;
  endfunction

  // nested tests, since a coverage build of the bench evaluates both sides of &&
  function automatic bit next_frame_allowed();
    if (send_queue.size() == 0)
      return 0;
    if (credit_blocks >= frame_charge(send_queue[0].data.size(), DESCRIPTORS))
      return 1;
    if (frame_faults.size() == 0)
      return 0;
    return frame_faults[0] == IGNORE_CREDIT;
  endfunction

  function automatic void message_sent();
    if (outgoing_frame == null)
      return;
    if (!block_lost) begin
      expect_line_to_local(outgoing_frame);
      count('h023);
    end
    outgoing_frame = null;
  endfunction

  // messages from the block
  function automatic void receive_side(line_header_t header);
    int gap;
    int lost;
    if (header.kind == KIND_RESTART) begin
      expected_sequence = header.sequence_number;
      expected_sent = header.sent;
      receive_synchronised = 1;
      if (!acknowledge_owed)
        acknowledge_edge = cycle + acknowledge_delay;
      acknowledge_owed = 1;
      missing_frames = 0;
      missing_charge = 0;
      return;
    end
    if (!receive_synchronised || !header.active)
      return;

    gap = sequence_difference(header.sequence_number, expected_sequence);
    lost = count_difference(header.sent, expected_sent);
    if (gap != missing_frames || lost != missing_charge)
      report_error($sformatf("far end: %s from the block skips %0d frames and %0d blocks, expected %0d and %0d",
                             kind_name(header.kind), gap, lost, missing_frames, missing_charge));
    freed = (freed + lost) % COUNT_MODULUS;
    missing_frames = 0;
    missing_charge = 0;
    expected_sequence = header.sequence_number;
    expected_sent = header.sent;
    if (header.kind != KIND_FRAME)
      return;
    expected_sequence = (expected_sequence + 1) % SEQUENCE_MODULUS;
    expected_sent = (expected_sent + header.charge) % COUNT_MODULUS;

    if (header.charge > free_charge || held_charge.size() >= DESCRIPTORS) begin
      report_error($sformatf("far end: frame of %0d blocks from the block with %0d blocks and %0d descriptors free",
                             header.charge, free_charge, DESCRIPTORS - held_charge.size()));
      freed = (freed + header.charge) % COUNT_MODULUS;
      return;
    end
    free_charge -= header.charge;
    held_charge.push_back(header.charge);
    held_words.push_back(header.size + 2);
    if (held_charge.size() > peak_frames_held)
      peak_frames_held = held_charge.size();
  endfunction

  function automatic void transmit_side(line_header_t header);
    int returned;
    if (transmit_state == SYNCHRONISING) begin
      if (header.kind == KIND_ACKNOWLEDGE && header.synchronised) begin
        if (header.size > BUFFER_BLOCKS)
          report_error($sformatf("far end: acknowledge gives %0d blocks", header.size));
        credit_blocks = header.size;
        last_freed_taken = header.freed;
        transmit_state = ACTIVE;
        block_lost = 0;
      end
      return;
    end
    if (transmit_state != ACTIVE)
      return;
    if (!header.synchronised) begin
      credit_blocks = 0;
      transmit_state = SYNCHRONISING;
      restart_now = 1;
      return;
    end
    returned = count_difference(header.freed, last_freed_taken);
    if (returned > BUFFER_BLOCKS - credit_blocks) begin
      report_error($sformatf("far end: block returns %0d blocks with %0d outstanding", returned,
                             BUFFER_BLOCKS - credit_blocks));
      return;
    end
    credit_blocks += returned;
    last_freed_taken = header.freed;
  endfunction

  function automatic void message_from_block(line_word_t words[$]);
    line_header_t header;
    fc_frame frame;
    int length;

    if (words.size() < 3) begin
      report_error($sformatf("far end: message of %0d words from the block", words.size()));
      return;
    end
    if (!header_good(words[0].data, words[1].data, words[2].data)) begin
      report_error("far end: header CRC error from the block");
      return;
    end
    header = parse_header(words[0].data, words[1].data);
    if (words[0].data[6:0] != 0)
      report_error($sformatf("far end: reserved header bits %02h from the block", words[0].data[6:0]));

    case (header.kind)
      KIND_FRAME: begin
        length = header.size;
        if (length < 1 || length > MAX_DATA_WORDS || words.size() != length + 4) begin
          report_error($sformatf("far end: frame message of %0d words with length %0d", words.size(), length));
          return;
        end
        if (words[words.size() - 1].data[31:3] != 0 || words[words.size() - 1].data[2:0] > 3)
          report_error($sformatf("far end: trailer %08h", words[words.size() - 1].data));
        if (header.charge != frame_charge(length, DESCRIPTORS))
          report_error($sformatf("far end: charge %0d for %0d data words", header.charge, length));
        if (!header.active)
          report_error("far end: frame from an inactive transmit side");
        if (header.sof_code >= SOF_CODES)
          report_error($sformatf("far end: SOF code %0d", header.sof_code));
        frame = new();
        frame.sof_code = header.sof_code;
        for (int index = 3; index < length + 3; index++)
          frame.data.push_back(words[index].data);
        frame.eof_code = int'(words[words.size() - 1].data[2:0]);
        count('h020);
        check_local_to_line(frame);
        delivered_edge.push_back(cycle);
        delivered_words.push_back(frame.words());
      end
      KIND_CREDIT, KIND_RESTART, KIND_ACKNOWLEDGE: begin
        if (words.size() != 3 || header.sof_code != 0 || header.charge != 0 ||
            header.kind != KIND_ACKNOWLEDGE && header.size != 0)
          report_error($sformatf("far end: malformed %s from the block", kind_name(header.kind)));
        if (header.kind == KIND_CREDIT)
          count('h021);
        if (header.kind == KIND_ACKNOWLEDGE)
          count('h02B);
        if (header.kind == KIND_RESTART) begin
          count('h022);
          restarts_seen++;
        end
      end
      default: begin
        report_error($sformatf("far end: %s from the block", kind_name(header.kind)));
        return;
      end
    endcase

    // the block's guard and its first message after a reset
    if (!block_talking) begin
      block_talking = 1;
      if (guard_checkable && header.kind != KIND_RESTART && header.kind != KIND_ACKNOWLEDGE)
        report_error($sformatf("far end: first message after a reset is a %s", kind_name(header.kind)));
      if (guard_checkable && cycle - block_reset_edge < 2 * KEEP_ALIVE_RESET - 8)
        report_error($sformatf("far end: block talks %0d cycles after its reset, inside its guard",
                               cycle - block_reset_edge));
      if (guard_checkable && cycle - block_reset_edge > 2 * KEEP_ALIVE_RESET + 300)
        report_error($sformatf("far end: block silent for %0d cycles after its reset", cycle - block_reset_edge));
    end
    block_active = header.active;

    if (transmit_state == GUARD || began_in_guard)
      return;
    if (header.kind == KIND_FRAME && lose_frames_from_block > 0) begin
      lose_frames_from_block--;
      missing_frames++;
      missing_charge += header.charge;
      return;
    end
    receive_side(header);
    transmit_side(header);
  endfunction

  function automatic void receive_word(line_word_t word);
    if (word.byte_enable != 4'b1111)
      report_error($sformatf("far end: byte enable %b from the block", word.byte_enable));
    if (word.start) begin
      if (in_message)
        report_error("far end: the block started a message inside another");
      in_message = 1;
      began_in_guard = transmit_state == GUARD;
      incoming.delete();
    end else if (!in_message) begin
      report_error($sformatf("far end: word %08h outside a message", word.data));
      return;
    end
    incoming.push_back(word);
    if (word.last) begin
      in_message = 0;
      message_from_block(incoming);
    end
  endfunction

  // frames leave the far end's buffer at the drain rate
  function automatic void drain();
    if (drain_paused || held_words.size() == 0 || !chance(drain_percent))
      return;
    held_words[0]--;
    if (held_words[0] > 0)
      return;
    free_charge += held_charge[0];
    freed = (freed + held_charge[0]) % COUNT_MODULUS;
    void'(held_charge.pop_front());
    void'(held_words.pop_front());
  endfunction

  initial begin
    framer_rx_data = '0;
    framer_rx_start = 0;
    framer_rx_end = 0;
    framer_rx_byte_enable = '0;
    framer_rx_valid = 0;
    framer_tx_ready = 0;
  end

  always @(posedge clock) begin
    line_word_t word;
    cycle++;
    drain();

    if (!block_reset) begin
      // from the block
      if (framer_tx_valid && framer_tx_ready) begin
        word.data = framer_tx_data;
        word.byte_enable = framer_tx_byte_enable;
        word.start = framer_tx_start;
        word.last = framer_tx_end;
        receive_word(word);
        block_silence = 0;
      end else if (framer_tx_ready && block_talking && !in_message) begin
        if (++block_silence == block_keep_alive + 48)
          report_error($sformatf("far end: nothing from the block for %0d cycles", block_silence));
      end

      // to the block
      if (framer_rx_valid && framer_rx_ready) begin
        if (outgoing[0].start)
          outgoing_words_sent = 0;
        outgoing_words_sent++;
        void'(outgoing.pop_front());
        if (outgoing.size() == 0)
          message_sent();
      end
    end

    if (outgoing.size() == 0)
      choose_message();
    if (outgoing.size() == 0 || (!framer_rx_valid || framer_rx_ready) && chance(valid_low_percent)) begin
      framer_rx_valid <= 0;
    end else begin
      framer_rx_data <= outgoing[0].data;
      framer_rx_byte_enable <= outgoing[0].byte_enable;
      framer_rx_start <= outgoing[0].start;
      framer_rx_end <= outgoing[0].last;
      framer_rx_valid <= 1;
    end
    framer_tx_ready <= !ready_stuck_low && !chance(ready_low_percent);
  end

endmodule
