module local_receive #(
  parameter int FULL_FRAME_BLOCKS = 34
) (
  input  logic        clk,
  input  logic        reset,

  input  logic [31:0] pcs_rx_data,
  input  logic        pcs_rx_ordered_set,
  input  logic        pcs_rx_valid,
  output logic        pcs_rx_ready,

  output logic        write_valid,
  input  logic        write_ready,
  output logic [31:0] write_data,
  output logic        write_first,
  output logic        write_last,
  output logic        write_keep,
  output logic [15:0] write_info,
  input  logic [9:0]  free_blocks,
  input  logic [5:0]  free_descriptors,
  input  logic        dropped_event,

  input  logic [3:0]  local_bb_credit,
  input  logic [3:0]  bb_sc_n,

  input  logic        link_active,
  output logic        rrdy_request,
  input  logic        rrdy_taken,
  output logic        login_room,
  output logic        received_r_rdy,
  output logic        received_bb_scr,
  output logic        received_lr,
  output logic        received_lrr,
  output logic        received_idle_sequence,

  output logic        frame_taken_event,
  output logic        crc_error_event,
  output logic        framing_error_event,
  output logic        frame_dropped_event,
  output logic        unrecognized_event,
  output logic        link_reset_event,
  output logic        lost_frames_valid,
  output logic [15:0] lost_frames_count
);

  localparam logic [9:0]  MAXIMUM_DATA_WORDS = 10'd535;
  localparam logic [31:0] CRC_PRESET = 32'hFFFFFFFF;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam logic [2:0]  EOF_NI = 3'd2;
  localparam logic [5:0]  FULL_BLOCKS = 6'(FULL_FRAME_BLOCKS);

  typedef enum logic [1:0] {
    SEQUENCE_NONE,
    SEQUENCE_LR,
    SEQUENCE_LRR,
    SEQUENCE_IDLE
  } sequence_kind_t;

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_RECEIVING,
    FRAME_DISCARDING
  } frame_state_t;

  // input register

  logic        input_valid;
  logic        input_ready;
  logic        input_pop;
  logic [31:0] input_data;
  logic        input_ordered_set;

  pcs_skid_buffer #(
    .WIDTH(33)
  ) input_buffer (
    .clk,
    .reset,
    .in_valid(pcs_rx_valid),
    .in_ready(pcs_rx_ready),
    .in_data({pcs_rx_ordered_set, pcs_rx_data}),
    .out_valid(input_valid),
    .out_ready(input_ready),
    .out_data({input_ordered_set, input_data})
  );

  assign input_pop = input_valid && input_ready;

  // ordered-set decode

  logic [7:0]  second_byte;
  logic [15:0] low_half;
  logic        special;
  logic        signal_form;
  logic        is_idle;
  logic        is_r_rdy;
  logic        is_bb_scs;
  logic        is_bb_scr;
  logic        is_lr;
  logic        is_lrr;
  logic        is_sof;
  logic        is_eof;
  logic        is_unrecognized;
  logic [2:0]  sof_code;
  logic [1:0]  eof_code;

  assign second_byte = input_data[23:16];
  assign low_half = input_data[15:0];
  assign special = input_ordered_set && input_data[31:24] == 8'hBC;
  assign signal_form = special && (second_byte == 8'h95 || second_byte == 8'hB5);

  assign is_idle = signal_form && low_half == 16'hB5B5;
  assign is_r_rdy = signal_form && low_half == 16'h4A4A;
  assign is_bb_scs = signal_form && low_half == 16'h9696;
  assign is_bb_scr = signal_form && low_half == 16'hD6D6;
  assign is_lr = special && input_data[23:0] == 24'h49BF49;
  assign is_lrr = special && input_data[23:0] == 24'h35BF49;

  always_comb begin
    is_sof = special && second_byte == 8'hB5;
    case (low_half)
      16'h5858: sof_code = 3'd0;
      16'h5555: sof_code = 3'd1;
      16'h3535: sof_code = 3'd2;
      16'h5656: sof_code = 3'd3;
      16'h3636: sof_code = 3'd4;
      default: begin
        sof_code = 3'd0;
        is_sof = 1'b0;
      end
    endcase
  end

  // EOFni carries D10.4 or D10.5 in its second byte, the other ends D21.4 or D21.5
  always_comb begin
    is_eof = signal_form;
    eof_code = 2'd0;
    case (low_half)
      16'hD5D5: eof_code = 2'd0;
      16'h7575: eof_code = 2'd1;
      16'hF5F5: eof_code = 2'd3;
      default: is_eof = 1'b0;
    endcase
    if (special && (second_byte == 8'h8A || second_byte == 8'hAA) && low_half == 16'hD5D5) begin
      is_eof = 1'b1;
      eof_code = 2'd2;
    end
  end

  assign is_unrecognized = input_ordered_set
                        && !(is_idle || is_r_rdy || is_bb_scs || is_bb_scr || is_lr || is_lrr || is_sof || is_eof);

  // primitive sequences

  sequence_kind_t word_sequence;
  sequence_kind_t sequence_kind;
  logic [1:0]     sequence_length;
  logic           sequence_repeat;
  logic           sequence_recognized;
  logic           idle_recognized;

  always_comb begin
    if (is_lr)
      word_sequence = SEQUENCE_LR;
    else if (is_lrr)
      word_sequence = SEQUENCE_LRR;
    else if (is_idle)
      word_sequence = SEQUENCE_IDLE;
    else
      word_sequence = SEQUENCE_NONE;
  end

  assign sequence_repeat = word_sequence != SEQUENCE_NONE && word_sequence == sequence_kind;
  assign sequence_recognized = sequence_repeat && sequence_length == 2'd2;
  assign idle_recognized = sequence_repeat && sequence_length[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_kind <= SEQUENCE_NONE;
      sequence_length <= 2'd0;
    end else if (input_pop) begin
      sequence_kind <= word_sequence;
      if (!sequence_repeat)
        sequence_length <= 2'd1;
      else if (sequence_length != 2'd3)
        sequence_length <= sequence_length + 2'd1;
    end
  end

  // decode register and primitive pulses

  logic        decode_valid;
  logic [31:0] decode_data;
  logic        decode_data_word;
  logic        decode_sof;
  logic        decode_eof;
  logic        decode_sequence;
  logic        decode_bb_scs;
  logic        decode_lr_recognized;
  logic [2:0]  decode_sof_code;
  logic [1:0]  decode_eof_code;
  logic        frame_advance;
  logic        frame_step;

  assign input_ready = !decode_valid || frame_advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_valid <= 1'b0;
      decode_data_word <= 1'b0;
      decode_sof <= 1'b0;
      decode_eof <= 1'b0;
      decode_sequence <= 1'b0;
      decode_bb_scs <= 1'b0;
      decode_lr_recognized <= 1'b0;
    end else if (input_pop) begin
      decode_valid <= 1'b1;
      decode_data_word <= !input_ordered_set;
      decode_sof <= is_sof;
      decode_eof <= is_eof;
      decode_sequence <= is_lr || is_lrr;
      decode_bb_scs <= is_bb_scs;
      decode_lr_recognized <= is_lr && sequence_recognized;
    end else if (frame_step) begin
      decode_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (input_pop) begin
      decode_data <= input_data;
      decode_sof_code <= sof_code;
      decode_eof_code <= eof_code;
    end
  end

  // LR and LRR pulse once per run. IDLE pulses on every word from the third on,
  // because a run that began while LRR was held back must still end the link
  // reset once LRR goes out.
  always_ff @(posedge clk) begin
    if (reset) begin
      received_r_rdy <= 1'b0;
      received_bb_scr <= 1'b0;
      received_lr <= 1'b0;
      received_lrr <= 1'b0;
      received_idle_sequence <= 1'b0;
      unrecognized_event <= 1'b0;
    end else begin
      received_r_rdy <= input_pop && is_r_rdy;
      received_bb_scr <= input_pop && is_bb_scr;
      received_lr <= input_pop && is_lr && sequence_recognized;
      received_lrr <= input_pop && is_lrr && sequence_recognized;
      received_idle_sequence <= input_pop && is_idle && idle_recognized;
      unrecognized_event <= input_pop && is_unrecognized;
    end
  end

  assign link_reset_event = received_lr;

  // frame delineation

  // The newest data word is held until the next frame word arrives, so that
  // write_last goes out with the word that turns out to be the CRC word.

  frame_state_t frame_state;
  logic         held_valid;
  logic [31:0]  held_data;
  logic         held_first;
  logic         held_block_start;
  logic [9:0]   word_count;
  logic         frame_oversize;
  logic [2:0]   frame_sof_code;
  logic [31:0]  crc;
  logic [31:0]  crc_next;
  logic         crc_bad;

  logic data_store;
  logic data_overflow;
  logic frame_start;
  logic frame_reject;
  logic frame_end;
  logic frame_cut;
  logic stray_word;
  logic emit;

  crc32 frame_check (
    .crc_in(crc),
    .data(decode_data),
    .crc_out(crc_next)
  );

  assign crc_bad = crc != CRC_RESIDUE;
  assign frame_step = decode_valid && frame_advance;

  always_comb begin
    data_store = 1'b0;
    data_overflow = 1'b0;
    frame_end = 1'b0;
    frame_cut = 1'b0;
    stray_word = 1'b0;
    if (frame_step) begin
      if (frame_state == FRAME_RECEIVING) begin
        if (decode_data_word && word_count != MAXIMUM_DATA_WORDS)
          data_store = 1'b1;
        if (decode_data_word && word_count == MAXIMUM_DATA_WORDS)
          data_overflow = 1'b1;
        if (decode_eof || decode_sof || decode_sequence)
          frame_end = 1'b1;
        if (decode_sof || decode_sequence)
          frame_cut = 1'b1;
      end else if (frame_state == FRAME_IDLE) begin
        stray_word = decode_data_word || decode_eof;
      end
    end
  end

  assign frame_start = frame_step && decode_sof && link_active;
  assign frame_reject = frame_step && decode_sof && !link_active;
  assign emit = (data_store || frame_end) && held_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_state <= FRAME_IDLE;
      held_valid <= 1'b0;
    end else begin
      if (frame_start)
        frame_state <= FRAME_RECEIVING;
      else if (frame_reject)
        frame_state <= FRAME_DISCARDING;
      else if (frame_end)
        frame_state <= FRAME_IDLE;
      else if (frame_step && frame_state == FRAME_DISCARDING && (decode_eof || decode_sequence))
        frame_state <= FRAME_IDLE;

      if (data_store)
        held_valid <= 1'b1;
      else if (frame_end)
        held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_count <= 10'd0;
      frame_oversize <= 1'b0;
      held_first <= 1'b0;
      held_block_start <= 1'b0;
    end else if (frame_start) begin
      word_count <= 10'd0;
      frame_oversize <= 1'b0;
    end else begin
      if (data_store) begin
        word_count <= word_count + 10'd1;
        held_first <= word_count == 10'd0;
        held_block_start <= word_count[3:0] == 4'd0;
      end
      if (data_overflow)
        frame_oversize <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      frame_sof_code <= decode_sof_code;
      crc <= CRC_PRESET;
    end else if (data_store || data_overflow) begin
      crc <= crc_next;
    end
    if (data_store)
      held_data <= decode_data;
  end

  // write buffer

  // write_ready only pops this two-entry buffer. The frame stage waits on its
  // registered room instead, to keep write_ready off the frame-stage enables.
  logic [40:0] write_entry;
  logic        write_pop;
  logic        write_block_start;
  logic        write_invalid;
  logic [1:0]  write_eof_code;
  logic [2:0]  write_sof_code;
  logic [1:0]  emit_eof_code;
  logic        emit_invalid;

  // the top bit of an EOF code is always zero here, so it is not stored
  assign emit_eof_code = frame_cut ? EOF_NI[1:0] : decode_eof_code;
  assign emit_invalid = frame_cut || frame_oversize || crc_bad;

  pcs_skid_buffer #(
    .WIDTH(41)
  ) write_buffer (
    .clk,
    .reset,
    .in_valid(emit),
    .in_ready(frame_advance),
    .in_data({held_block_start, held_first, frame_end, emit_invalid, emit_eof_code, frame_sof_code, held_data}),
    .out_valid(write_valid),
    .out_ready(write_ready),
    .out_data(write_entry)
  );

  assign {write_block_start, write_first, write_last, write_invalid, write_eof_code, write_sof_code, write_data} = write_entry;
  assign write_pop = write_valid && write_ready;
  assign write_keep = 1'b1;
  assign write_info = {9'd0, write_invalid, 1'b0, write_eof_code, write_sof_code};

  // frame statistics

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_taken_event <= 1'b0;
      crc_error_event <= 1'b0;
      framing_error_event <= 1'b0;
      frame_dropped_event <= 1'b0;
    end else begin
      frame_taken_event <= frame_end;
      crc_error_event <= frame_end && !frame_cut && held_valid && crc_bad;
      framing_error_event <= frame_cut || frame_reject || stray_word;
      frame_dropped_event <= dropped_event;
    end
  end

  // buffer room after the frame is stored

  // Words in the write buffer or entering it now are not yet in free_blocks and
  // free_descriptors, so the check takes them off itself. This keeps the R_RDY
  // request in the frame-end stage.
  logic [9:0] block_threshold;
  logic [1:0] buffered_blocks;
  logic [1:0] buffered_descriptors;
  logic [1:0] pending_blocks;
  logic [1:0] pending_descriptors;
  logic [3:0] blocks_room_for;
  logic [3:0] descriptors_room_for;
  logic       room;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffered_blocks <= 2'd0;
      buffered_descriptors <= 2'd0;
    end else begin
      buffered_blocks <= buffered_blocks + {1'b0, emit && held_block_start} - {1'b0, write_pop && write_block_start};
      buffered_descriptors <= buffered_descriptors + {1'b0, emit && frame_end} - {1'b0, write_pop && write_last};
    end
  end

  assign block_threshold = {4'd0, FULL_BLOCKS} * {6'd0, local_bb_credit};
  assign pending_blocks = buffered_blocks + {1'b0, emit && held_block_start};
  assign pending_descriptors = buffered_descriptors + {1'b0, emit && frame_end};

  always_comb begin
    for (int count = 0; count < 4; count++) begin
      blocks_room_for[count] = {1'b0, free_blocks} >= {1'b0, block_threshold} + 11'(count);
      descriptors_room_for[count] = {1'b0, free_descriptors} >= {3'd0, local_bb_credit} + 7'(count);
    end
  end

  assign room = blocks_room_for[pending_blocks] && descriptors_room_for[pending_descriptors];

  // owed R_RDYs and BB_SCs recovery

  logic        link_reset;
  logic [14:0] frame_count;
  logic [14:0] bb_sc_mask;
  logic        bb_sc_enabled;
  logic        bb_scs_check;
  logic [14:0] lost_frames;
  logic [15:0] owed;
  logic [15:0] owed_lost;
  logic [16:0] owed_lost_sum;
  logic        normal_take;
  logic        lost_take;
  logic        normal_pending;
  logic        lost_pending;

  assign link_reset = frame_step && decode_lr_recognized;
  assign bb_sc_enabled = bb_sc_n != 4'd0;
  assign bb_sc_mask = 15'((16'd1 << bb_sc_n) - 16'd1);
  assign bb_scs_check = frame_step && decode_bb_scs && bb_sc_enabled;
  assign lost_frames = (~frame_count + 15'd1) & bb_sc_mask;

  always_ff @(posedge clk) begin
    if (reset)
      frame_count <= 15'd0;
    else if (link_reset || bb_scs_check)
      frame_count <= 15'd0;
    else if (frame_end)
      frame_count <= frame_count + 15'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lost_frames_valid <= 1'b0;
      lost_frames_count <= 16'd0;
    end else if (link_reset) begin
      lost_frames_valid <= 1'b0;
    end else begin
      lost_frames_valid <= bb_scs_check && lost_frames != 15'd0;
      if (bb_scs_check)
        lost_frames_count <= {1'b0, lost_frames};
    end
  end

  assign normal_take = rrdy_taken && owed_lost == 16'd0;
  assign lost_take = rrdy_taken && owed_lost != 16'd0;
  assign owed_lost_sum = {1'b0, owed_lost} + {1'b0, lost_frames_count} - {16'd0, lost_take};

  always_ff @(posedge clk) begin
    if (reset) begin
      owed <= 16'd0;
    end else if (link_reset) begin
      owed <= 16'd0;
    end else if (frame_end && !normal_take) begin
      if (owed != 16'hFFFF)
        owed <= owed + 16'd1;
    end else if (normal_take && !frame_end) begin
      owed <= owed - 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      owed_lost <= 16'd0;
    else if (link_reset)
      owed_lost <= 16'd0;
    else if (lost_frames_valid)
      owed_lost <= owed_lost_sum[16] ? 16'hFFFF : owed_lost_sum[15:0];
    else if (lost_take)
      owed_lost <= owed_lost - 16'd1;
  end

  // The request is formed from the counts as they will be after this edge, so a
  // request taken in this cycle is never offered twice.
  assign normal_pending = frame_end || owed > 16'd1 || (owed == 16'd1 && !normal_take);
  assign lost_pending = lost_frames_valid || owed_lost > 16'd1 || (owed_lost == 16'd1 && !lost_take);

  always_ff @(posedge clk) begin
    if (reset) begin
      rrdy_request <= 1'b0;
      login_room <= 1'b0;
    end else begin
      rrdy_request <= !link_reset && (lost_pending || (normal_pending && room));
      login_room <= room;
    end
  end

endmodule
