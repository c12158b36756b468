module line_receive #(
  parameter int DESCRIPTORS = 32
) (
  input  logic        clk,
  input  logic        reset,

  input  logic [31:0] framer_rx_data,
  input  logic        framer_rx_start,
  input  logic        framer_rx_end,
  input  logic [3:0]  framer_rx_byte_enable,
  input  logic        framer_rx_valid,
  output logic        framer_rx_ready,

  output logic        write_valid,
  input  logic        write_ready,
  output logic [31:0] write_data,
  output logic        write_first,
  output logic        write_last,
  output logic        write_keep,
  output logic [15:0] write_info,
  input  logic [9:0]  free_blocks,
  input  logic [5:0]  free_descriptors,
  input  logic        frame_released,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] released_info,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        dropped_event,

  input  logic        guard,
  output logic        receive_synchronised,
  output logic [11:0] freed_count,
  output logic [9:0]  free_charge,
  output logic        acknowledge_request,
  output logic        peer_valid,
  output logic        peer_acknowledge,
  output logic        peer_synchronised,
  output logic [11:0] peer_freed,
  output logic [9:0]  peer_free,

  output logic        frames_received,
  output logic        lost_valid,
  output logic [7:0]  lost_count,
  output logic        header_crc_errors,
  output logic        rejected_gaps,
  output logic        malformed_messages,
  output logic        frames_discarded,
  output logic        frames_dropped
);

  localparam int BUFFER_BLOCKS = 768;
  localparam int MINIMUM_CHARGE = (BUFFER_BLOCKS + DESCRIPTORS - 1) / DESCRIPTORS;
  localparam int LONGEST_FRAME = 535;
  localparam int OUTPUT_DEPTH = 8;

  localparam logic [3:0] TYPE_FRAME = 4'h1;
  localparam logic [3:0] TYPE_CREDIT = 4'h2;
  localparam logic [3:0] TYPE_RESTART = 4'h3;
  localparam logic [3:0] TYPE_ACKNOWLEDGE = 4'h4;
  localparam logic [2:0] EOF_NI = 3'd2;

  // input skid buffer, ready is a register
  logic [1:0]       input_count;
  logic [1:0]       input_count_next;
  logic             input_read;
  logic             input_write;
  logic [1:0][37:0] input_entry;
  logic [37:0]      input_head;
  logic             input_push;
  logic             input_pop;
  logic             output_space;

  assign input_push = framer_rx_valid && framer_rx_ready;
  assign input_pop = input_count != 2'd0 && (guard || output_space);
  assign input_count_next = input_count + 2'(input_push) - 2'(input_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      input_count <= '0;
      input_read <= 1'b0;
      input_write <= 1'b0;
      framer_rx_ready <= 1'b0;
    end else begin
      input_count <= input_count_next;
      framer_rx_ready <= input_count_next <= 2'd1;
      if (input_push) begin
        input_write <= !input_write;
      end
      if (input_pop) begin
        input_read <= !input_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (input_push) begin
      input_entry[input_write] <= {framer_rx_start, framer_rx_end, framer_rx_byte_enable, framer_rx_data};
    end
  end

  assign input_head = input_entry[input_read];

  // parse register after the skid buffer
  logic        taken;
  logic        taken_in_guard;
  logic [31:0] word;
  logic        word_start;
  logic        word_end;
  logic        word_whole;

  always_ff @(posedge clk) begin
    if (reset) begin
      taken <= 1'b0;
      taken_in_guard <= 1'b0;
      word_start <= 1'b0;
      word_end <= 1'b0;
      word_whole <= 1'b0;
    end else begin
      taken <= input_pop;
      taken_in_guard <= guard;
      word_start <= input_head[37];
      word_end <= input_head[36];
      word_whole <= input_head[35:32] == 4'hF;
    end
  end

  always_ff @(posedge clk) begin
    word <= input_head[31:0];
  end

  // word position within its message
  logic        parse;
  logic        muted;
  logic        after_stray;
  logic        in_message;
  logic [9:0]  word_index;
  logic [9:0]  position;
  logic        member;
  logic        frame_message;
  logic [9:0]  trailer_index;
  logic        index_one;
  logic        index_two;
  logic        at_type;
  logic        at_counts;
  logic        at_check;

  assign position = word_start ? 10'd0 : word_index;
  assign member = word_start || in_message;

  // header positions come from flags, which keep the index compare out of the header path
  assign at_type = word_start;
  assign at_counts = !word_start && index_one;
  assign at_check = !word_start && index_two;

  // the rest of a message that began during the guard is dropped unseen
  assign parse = taken && !taken_in_guard && !(muted && !word_start);

  // a run of words outside any message, a message that ends inside its
  // header, and one whose header is cut by the next start are malformed
  logic stray_word;
  logic short_header;
  logic cut_header;

  assign stray_word = parse && !member && !after_stray;
  assign short_header = parse && member && word_end && position < 10'd2;
  assign cut_header = parse && word_start && in_message && word_index < 10'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_message <= 1'b0;
      word_index <= '0;
      index_one <= 1'b0;
      index_two <= 1'b0;
      muted <= 1'b0;
      after_stray <= 1'b0;
    end else begin
      if (taken && taken_in_guard) begin
        muted <= !word_end;
      end else if (taken && word_start) begin
        muted <= 1'b0;
      end else if (taken && muted && word_end) begin
        muted <= 1'b0;
      end

      if (parse) begin
        after_stray <= !member;
      end

      if (parse && member) begin
        in_message <= !word_end;
        index_one <= at_type;
        index_two <= at_counts;
        if (position != 10'd1023) begin
          word_index <= position + 1'b1;
        end
      end
    end
  end

  // header words. the crc of words 0 and 1 runs one word behind, from
  // registers only, and is ready when word 2 has been checked in
  logic [31:7] type_word;
  logic [31:0] counts_word;
  logic [31:0] crc_type;
  logic [31:0] crc_type_next;
  logic [31:0] crc_counts;
  logic [31:0] crc_counts_next;
  logic        header_whole;

  crc32 u_type_crc (
    .crc_in  (32'hFFFFFFFF),
    .data    (word),
    .crc_out (crc_type_next)
  );

  crc32 u_counts_crc (
    .crc_in  (crc_type),
    .data    (counts_word),
    .crc_out (crc_counts_next)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_message <= 1'b0;
      header_whole <= 1'b0;
    end else if (parse && at_type) begin
      frame_message <= word[31:28] == TYPE_FRAME;
      header_whole <= word_whole;
    end else if (parse && member && at_counts) begin
      header_whole <= header_whole && word_whole;
    end
  end

  always_ff @(posedge clk) begin
    if (parse && at_type) begin
      type_word <= word[31:7];
      trailer_index <= word[16:7] + 10'd3;
      crc_type <= crc_type_next;
    end
    if (parse && member && at_counts) begin
      counts_word <= word;
    end
    crc_counts <= crc_counts_next;
  end

  // check stage: crc and form of the header
  logic        check_valid;
  logic [31:0] check_word;
  logic        check_end;
  logic        check_whole;

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
      check_whole <= 1'b0;
    end else begin
      check_valid <= parse && member && at_check;
      check_whole <= header_whole && word_whole;
    end
  end

  logic [3:0] message_type;
  logic       crc_good;
  logic       type_known;
  logic       type_frame;
  logic       header_good;
  logic       header_malformed;
  logic       header_crc_bad;

  assign message_type = type_word[31:28];
  assign crc_good = check_word == ~{crc_counts[7:0], crc_counts[15:8], crc_counts[23:16], crc_counts[31:24]};
  assign type_frame = message_type == TYPE_FRAME;
  assign type_known = type_frame || message_type == TYPE_CREDIT || message_type == TYPE_RESTART
                      || message_type == TYPE_ACKNOWLEDGE;
  assign header_crc_bad = check_valid && check_whole && !crc_good;
  assign header_malformed = check_valid && (!check_whole || (crc_good && (!type_known || (!type_frame && !check_end))));
  assign header_good = check_valid && check_whole && crc_good && type_known && (type_frame || check_end);

  // frame charge as the sender must have computed it
  logic [9:0] frame_length;
  logic [6:0] frame_blocks;
  logic [6:0] expected_charge;
  logic       charge_good;

  assign frame_length = type_word[16:7];
  assign frame_blocks = {1'b0, frame_length[9:4]} + {6'd0, frame_length[3:0] != 4'd0};
  assign expected_charge = frame_blocks > 7'(MINIMUM_CHARGE) ? frame_blocks : 7'(MINIMUM_CHARGE);
  assign charge_good = frame_length != 10'd0 && frame_length <= 10'(LONGEST_FRAME)
                       && expected_charge == {1'b0, type_word[22:17]};

  // count stage: expected counts are read and written here, once per header
  logic        count_valid;
  logic        count_frame;
  logic        count_restart;
  logic        count_acknowledge;
  logic        count_active;
  logic        count_synchronised;
  logic [7:0]  count_sequence;
  logic [11:0] count_sent;
  logic [7:0]  count_sequence_next;
  logic [11:0] count_sent_next;
  logic [11:0] count_freed;
  logic [9:0]  count_free;
  logic [5:0]  count_charge;
  logic [6:0]  count_blocks;
  logic        count_charge_good;
  logic        count_end;
  logic [2:0]  count_sof;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_valid <= 1'b0;
      count_frame <= 1'b0;
      count_restart <= 1'b0;
      count_acknowledge <= 1'b0;
      count_active <= 1'b0;
      count_synchronised <= 1'b0;
    end else begin
      count_valid <= header_good;
      count_frame <= header_good && type_frame;
      count_restart <= header_good && message_type == TYPE_RESTART;
      count_acknowledge <= header_good && message_type == TYPE_ACKNOWLEDGE;
      count_active <= type_word[27];
      count_synchronised <= type_word[26];
    end
  end

  always_ff @(posedge clk) begin
    count_sequence <= counts_word[31:24];
    count_sent <= counts_word[23:12];
    count_sequence_next <= counts_word[31:24] + 8'(type_frame);
    count_sent_next <= counts_word[23:12] + (type_frame ? {6'd0, type_word[22:17]} : 12'd0);
    count_freed <= counts_word[11:0];
    count_free <= type_word[16:7];
    count_charge <= type_word[22:17];
    count_blocks <= frame_blocks;
    count_charge_good <= charge_good;
    count_end <= check_end;
    count_sof <= type_word[25:23];
  end

  logic        synchronised;
  logic [7:0]  expected_sequence;
  logic [11:0] expected_sent;
  logic        counted;

  assign counted = count_valid && !count_restart && synchronised && count_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      synchronised <= 1'b0;
      expected_sequence <= '0;
      expected_sent <= '0;
      acknowledge_request <= 1'b0;
    end else begin
      acknowledge_request <= count_restart;
      if (count_restart) begin
        synchronised <= 1'b1;
        expected_sequence <= count_sequence;
        expected_sent <= count_sent;
      end else if (counted) begin
        expected_sequence <= count_sequence_next;
        expected_sent <= count_sent_next;
      end
    end
  end

  // far end's receive fields go to line transmit
  always_ff @(posedge clk) begin
    if (reset) begin
      peer_valid <= 1'b0;
      peer_acknowledge <= 1'b0;
      peer_synchronised <= 1'b0;
      peer_freed <= '0;
      peer_free <= '0;
    end else begin
      peer_valid <= count_valid;
      peer_acknowledge <= count_acknowledge;
      peer_synchronised <= count_synchronised;
      peer_freed <= count_freed;
      peer_free <= count_free;
    end
  end

  // decision stage
  logic        decide_counted;
  logic        decide_frame;
  logic        decide_eligible;
  logic [7:0]  gap;
  logic [11:0] lost_charge;
  logic [5:0]  decide_charge;
  logic [6:0]  decide_blocks;
  logic        decide_charge_good;
  logic        decide_end;
  logic [2:0]  decide_sof;

  always_ff @(posedge clk) begin
    if (reset) begin
      decide_counted <= 1'b0;
      decide_frame <= 1'b0;
      decide_eligible <= 1'b0;
    end else begin
      decide_counted <= counted;
      decide_frame <= count_frame;
      decide_eligible <= synchronised && count_active;
    end
  end

  always_ff @(posedge clk) begin
    gap <= count_sequence - expected_sequence;
    lost_charge <= count_sent - expected_sent;
    decide_charge <= count_charge;
    decide_blocks <= count_blocks;
    decide_charge_good <= count_charge_good;
    decide_end <= count_end;
    decide_sof <= count_sof;
  end

  logic reject;
  logic gap_accepted;
  logic eligible;
  logic room;
  logic store;
  logic drop;
  logic free_at_once;

  assign reject = decide_counted && (gap > 8'(DESCRIPTORS) || lost_charge > 12'(BUFFER_BLOCKS)
                                     || ((gap == 8'd0) != (lost_charge == 12'd0)));
  assign gap_accepted = decide_counted && !reject && gap != 8'd0;
  assign eligible = decide_frame && decide_eligible && !reject;
  assign room = {3'd0, free_blocks} >= {6'd0, decide_blocks} && free_descriptors != 6'd0;
  assign store = eligible && decide_charge_good && !decide_end && room;
  assign drop = eligible && decide_charge_good && !decide_end && !room;
  assign free_at_once = eligible && !store;

  logic [9:0] lost_add;
  logic [5:0] decide_free_add;
  logic [5:0] take_charge;
  logic       decide_discarded;
  logic       decide_dropped;

  always_ff @(posedge clk) begin
    if (reset) begin
      lost_valid <= 1'b0;
      lost_count <= '0;
      rejected_gaps <= 1'b0;
      lost_add <= '0;
      decide_free_add <= '0;
      take_charge <= '0;
      decide_discarded <= 1'b0;
      decide_dropped <= 1'b0;
    end else begin
      lost_valid <= gap_accepted;
      lost_count <= gap;
      rejected_gaps <= reject;
      lost_add <= gap_accepted ? lost_charge[9:0] : 10'd0;
      decide_free_add <= free_at_once ? decide_charge : 6'd0;
      take_charge <= store ? decide_charge : 6'd0;
      decide_discarded <= decide_frame && !store && !drop;
      decide_dropped <= drop;
    end
  end

  // data words wait three stages for the decision on their frame
  logic [2:0]       pipe_valid;
  logic [2:0]       pipe_start;
  logic [2:0]       pipe_end;
  logic [2:0]       pipe_whole;
  logic [2:0]       pipe_data;
  logic [2:0]       pipe_trailer;
  logic [2:0][31:0] pipe_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      pipe_valid <= '0;
      pipe_start <= '0;
      pipe_end <= '0;
      pipe_whole <= '0;
      pipe_data <= '0;
      pipe_trailer <= '0;
    end else begin
      pipe_valid <= {pipe_valid[1:0], parse && member};
      pipe_start <= {pipe_start[1:0], word_start};
      pipe_end <= {pipe_end[1:0], word_end};
      pipe_whole <= {pipe_whole[1:0], word_whole};
      pipe_data <= {pipe_data[1:0], frame_message && position >= 10'd3 && position < trailer_index};
      pipe_trailer <= {pipe_trailer[1:0], frame_message && position == trailer_index};
    end
  end

  always_ff @(posedge clk) begin
    pipe_word[0] <= word;
    pipe_word[1] <= pipe_word[0];
    pipe_word[2] <= pipe_word[1];
  end

  // the check stage reads the first pipe stage, which holds the same word
  assign check_word = pipe_word[0];
  assign check_end = pipe_end[0];

  // write stage: each word is held until the next shows whether it is the last
  logic        storing;
  logic [5:0]  store_charge;
  logic [2:0]  store_sof;
  logic        held_valid;
  logic [31:0] held_word;
  logic        pushed_any;
  logic        all_whole;

  logic        stage_valid;
  logic [31:0] stage_word;
  logic        trailer_good;
  logic        abort;
  logic        next_data;
  logic        finish;
  logic        keep;

  assign stage_valid = pipe_valid[2] && storing;
  assign stage_word = pipe_word[2];
  assign trailer_good = pipe_end[2] && pipe_whole[2] && stage_word[31:3] == 29'd0 && stage_word[2:0] <= 3'd3;
  assign abort = stage_valid && (pipe_start[2] || (pipe_data[2] && pipe_end[2])
                                 || (pipe_trailer[2] && !trailer_good));
  assign next_data = stage_valid && !pipe_start[2] && pipe_data[2] && !pipe_end[2];
  assign finish = stage_valid && !pipe_start[2] && pipe_trailer[2] && trailer_good;
  assign keep = finish && all_whole;

  logic        output_push;
  logic [50:0] output_word;
  logic [15:0] store_info;

  assign store_info = {store_charge, 3'd0, stage_word[2:0] == EOF_NI, stage_word[2:0], store_sof};
  assign output_push = held_valid && (next_data || finish || (abort && pushed_any));
  assign output_word = {store_info, keep, !next_data, !pushed_any, held_word};

  logic [5:0] write_free_add;
  logic       write_discarded;
  logic       write_malformed;
  logic       write_failed;
  logic       words_whole;

  assign write_failed = abort || (finish && !keep);
  assign words_whole = all_whole && (pipe_start[2] || pipe_whole[2]);

  always_ff @(posedge clk) begin
    if (reset) begin
      storing <= 1'b0;
      held_valid <= 1'b0;
      pushed_any <= 1'b0;
      all_whole <= 1'b1;
      store_charge <= '0;
      store_sof <= '0;
      write_free_add <= '0;
      write_discarded <= 1'b0;
      write_malformed <= 1'b0;
    end else begin
      write_free_add <= write_failed ? store_charge : 6'd0;
      write_discarded <= write_failed && words_whole;
      write_malformed <= write_failed && !words_whole;

      if (next_data) begin
        held_valid <= 1'b1;
        pushed_any <= pushed_any || held_valid;
        all_whole <= all_whole && pipe_whole[2];
      end else if (abort || finish) begin
        held_valid <= 1'b0;
        pushed_any <= 1'b0;
        all_whole <= 1'b1;
        storing <= 1'b0;
      end

      if (store) begin
        storing <= 1'b1;
        store_charge <= decide_charge;
        store_sof <= decide_sof;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_data) begin
      held_word <= stage_word;
    end
  end

  // output queue toward the line-receive buffer
  logic [3:0]                    output_count;
  logic [2:0]                    output_read;
  logic [2:0]                    output_write;
  logic [OUTPUT_DEPTH-1:0][50:0] output_entry;
  logic [50:0]                   output_head;
  logic                          output_pop;

  assign output_pop = write_valid && write_ready;

  // up to six words past the input still reach the queue, so the input
  // stops while the queue holds more than two
  assign output_space = output_count <= 4'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      output_count <= '0;
      output_read <= '0;
      output_write <= '0;
    end else begin
      output_count <= output_count + 4'(output_push) - 4'(output_pop);
      if (output_push) begin
        output_write <= output_write + 1'b1;
      end
      if (output_pop) begin
        output_read <= output_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_push) begin
      output_entry[output_write] <= output_word;
    end
  end

  assign write_valid = output_count != 4'd0;
  assign output_head = output_entry[output_read];
  assign write_info = output_head[50:35];
  assign write_keep = output_head[34];
  assign write_last = output_head[33];
  assign write_first = output_head[32];
  assign write_data = output_head[31:0];

  // a frame that the buffer drops after its last word still owes its charge
  logic       kept_last;
  logic [5:0] kept_charge;

  always_ff @(posedge clk) begin
    if (reset) begin
      kept_last <= 1'b0;
      kept_charge <= '0;
      frames_received <= 1'b0;
    end else begin
      kept_last <= output_pop && write_last && write_keep;
      if (output_pop && write_last && write_keep) begin
        kept_charge <= write_info[15:10];
      end
      frames_received <= kept_last && !dropped_event;
    end
  end

  // free charge and freed count move together, so an acknowledge sees both.
  // charge lost on the line or refused at the header was never taken from
  // the free charge, so it goes to the freed count alone
  logic [7:0] part_free;
  logic [9:0] part_lost;
  logic [5:0] part_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      part_free <= '0;
      part_lost <= '0;
      part_take <= '0;
      freed_count <= '0;
      free_charge <= 10'(BUFFER_BLOCKS);
    end else begin
      part_free <= {2'd0, write_free_add}
                   + (frame_released ? {2'd0, released_info[15:10]} : 8'd0)
                   + (dropped_event ? {2'd0, kept_charge} : 8'd0);
      part_lost <= lost_add + {4'd0, decide_free_add};
      part_take <= take_charge;
      freed_count <= freed_count + {4'd0, part_free} + {2'd0, part_lost};
      free_charge <= free_charge + {2'd0, part_free} - {4'd0, part_take};
    end
  end

  // events that two stages can raise in one cycle are queued
  logic [2:0] malformed_pending;
  logic [1:0] discarded_pending;
  logic [1:0] dropped_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      malformed_pending <= '0;
      discarded_pending <= '0;
      dropped_pending <= '0;
      header_crc_errors <= 1'b0;
    end else begin
      header_crc_errors <= header_crc_bad;
      malformed_pending <= malformed_pending + 3'(stray_word) + 3'(short_header) + 3'(cut_header)
                           + 3'(header_malformed) + 3'(write_malformed) - 3'(malformed_pending != 3'd0);
      discarded_pending <= discarded_pending + 2'(decide_discarded) + 2'(write_discarded)
                           - 2'(discarded_pending != 2'd0);
      dropped_pending <= dropped_pending + 2'(decide_dropped) + 2'(dropped_event)
                         - 2'(dropped_pending != 2'd0);
    end
  end

  assign malformed_messages = malformed_pending != 3'd0;
  assign frames_discarded = discarded_pending != 2'd0;
  assign frames_dropped = dropped_pending != 2'd0;
  assign receive_synchronised = synchronised;

endmodule
