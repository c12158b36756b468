module buffer_manager #(
  parameter int BANKS = 3,
  parameter int DESCRIPTORS = 32,
  parameter int INFO_WIDTH = 16
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_enable,

  input  logic                  write_valid,
  output logic                  write_ready,
  input  logic [31:0]           write_data,
  input  logic                  write_first,
  input  logic                  write_last,
  input  logic                  write_keep,
  input  logic [INFO_WIDTH-1:0] write_info,

  output logic [9:0]            free_blocks,
  output logic [5:0]            free_descriptors,

  output logic                  head_valid,
  output logic [9:0]            head_length,
  output logic [INFO_WIDTH-1:0] head_info,

  input  logic                  read_start,
  output logic                  read_busy,
  output logic                  read_valid,
  input  logic                  read_ready,
  output logic [31:0]           read_data,
  output logic                  read_last,
  output logic                  read_uncorrectable,

  output logic                  frame_released,
  output logic [INFO_WIDTH-1:0] released_info,
  output logic                  dropped_event,
  output logic                  corrected_event,
  output logic                  uncorrectable_event
);

  localparam int BLOCKS = BANKS * 256;
  localparam int BLOCK_BITS = (BANKS > 2) ? 10 : ((BANKS > 1) ? 9 : 8);
  localparam int SLOT_BITS = (DESCRIPTORS > 32) ? 6 : ((DESCRIPTORS > 16) ? 5 : 4);
  localparam int STAGING = 3;
  localparam int PREFETCH = 5;

  typedef logic [BLOCK_BITS-1:0] block_t;
  typedef logic [SLOT_BITS-1:0] slot_t;

  function automatic block_t next_block(input block_t block);
    if (block == block_t'(BLOCKS - 1)) begin
      next_block = '0;
    end else begin
      next_block = block + 1'b1;
    end
  endfunction

  function automatic slot_t next_slot(input slot_t slot);
    if (slot == slot_t'(DESCRIPTORS - 1)) begin
      next_slot = '0;
    end else begin
      next_slot = slot + 1'b1;
    end
  endfunction

  function automatic logic [1:0] next_staging(input logic [1:0] index);
    if (index == 2'(STAGING - 1)) begin
      next_staging = '0;
    end else begin
      next_staging = index + 1'b1;
    end
  endfunction

  function automatic logic [2:0] next_prefetch(input logic [2:0] index);
    if (index == 3'(PREFETCH - 1)) begin
      next_prefetch = '0;
    end else begin
      next_prefetch = index + 1'b1;
    end
  endfunction

  function automatic logic [BANKS-1:0] bank_enable(input block_t block);
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_enable[bank] = (int'(block) >> 8) == bank;
    end
  endfunction

  // access phase
  logic write_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= 1'b1;
    end else begin
      write_slot <= !write_slot;
    end
  end

  // frame state
  logic        in_frame;
  logic        dropping;
  logic [9:0]  word_index;
  logic [6:0]  frame_blocks;
  block_t      frame_start;
  block_t      alloc_block;
  block_t      current_block;
  logic [31:0] partial_word;
  logic [1:0]  returned_blocks;

  logic        accept;
  logic        restart;
  logic        frame_begin;
  logic [9:0]  position;
  logic        storing;
  logic        need_block;
  logic        block_available;
  logic        no_space;
  logic        too_long;
  logic        not_posted;
  logic        fail;
  logic        keep_word;
  logic        allocate;
  logic        rewind;
  block_t      base_block;
  block_t      entry_block;
  logic        store;

  assign accept = write_valid && write_ready;

  // a first word inside an open frame discards that frame and reuses its blocks
  assign restart = in_frame && write_first;
  assign frame_begin = !in_frame || write_first;
  assign position = frame_begin ? 10'd0 : word_index;
  assign storing = frame_begin || !dropping;
  assign need_block = position[3:0] == 4'd0;
  assign block_available = (free_blocks != 10'd0) || (restart && frame_blocks != 7'd0);

  // drop decision
  // head_length has no code for 1024 words, so a longer frame is dropped like one without space
  assign no_space = need_block && !block_available;
  assign too_long = position == 10'd1023;
  assign not_posted = write_last && (!write_keep || free_descriptors == 6'd0);
  assign fail = storing && (no_space || too_long || not_posted);
  assign keep_word = accept && storing && !fail;
  assign allocate = keep_word && need_block;
  assign rewind = accept && (restart || (fail && !frame_begin));
  assign base_block = rewind ? frame_start : alloc_block;
  assign entry_block = need_block ? base_block : current_block;
  assign store = keep_word && write_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame <= 1'b0;
      dropping <= 1'b0;
      word_index <= '0;
      frame_blocks <= '0;
      frame_start <= '0;
      alloc_block <= '0;
      current_block <= '0;
      dropped_event <= 1'b0;
    end else begin
      dropped_event <= accept && write_last && write_keep && !keep_word;

      if (accept) begin
        in_frame <= !write_last;
        dropping <= !write_last && (fail || (dropping && !frame_begin));
        word_index <= position + 1'b1;
      end

      if (accept && (write_last || fail)) begin
        frame_blocks <= '0;
      end else if (accept && frame_begin) begin
        frame_blocks <= 7'(allocate);
      end else if (allocate) begin
        frame_blocks <= frame_blocks + 1'b1;
      end

      if (accept && frame_begin) begin
        frame_start <= base_block;
      end

      if (allocate) begin
        alloc_block <= next_block(base_block);
        current_block <= base_block;
      end else if (rewind) begin
        alloc_block <= frame_start;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (keep_word && !position[0]) begin
      partial_word <= write_data;
    end
  end

  // free block count
  // every candidate comes from registers, so only the select waits for the write port
  logic [9:0] free_base;
  logic [9:0] free_rewound;

  assign free_base = free_blocks + 10'(returned_blocks);
  assign free_rewound = free_base + 10'(frame_blocks);

  always_ff @(posedge clk) begin
    if (reset) begin
      free_blocks <= 10'(BLOCKS);
    end else if (rewind && allocate) begin
      free_blocks <= free_rewound - 1'b1;
    end else if (rewind) begin
      free_blocks <= free_rewound;
    end else if (allocate) begin
      free_blocks <= free_base - 1'b1;
    end else begin
      free_blocks <= free_base;
    end
  end

  // staging buffer
  logic [STAGING-1:0][63:0] staging_data;
  block_t [STAGING-1:0]     staging_block;
  logic [STAGING-1:0][2:0]  staging_row;
  logic [STAGING-1:0]       staging_two;
  logic [STAGING-1:0]       staging_last;
  logic [1:0]               staging_head;
  logic [1:0]               staging_tail;
  logic [2:0]               staging_count;
  logic [2:0]               staging_count_next;
  logic                     staging_push;
  logic                     staging_pop;
  block_t                   staging_head_block;

  assign staging_push = keep_word && (position[0] || write_last);
  assign staging_pop = write_slot && staging_count != 3'd0;
  assign staging_head_block = staging_block[staging_head];
  assign staging_count_next = staging_count + 3'(staging_push) - 3'(staging_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      staging_head <= '0;
      staging_tail <= '0;
      staging_count <= '0;
      write_ready <= 1'b0;
    end else begin
      staging_count <= staging_count_next;
      write_ready <= staging_count_next < 3'(STAGING);
      if (staging_push) begin
        staging_tail <= next_staging(staging_tail);
      end
      if (staging_pop) begin
        staging_head <= next_staging(staging_head);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (staging_push) begin
      staging_data[staging_tail] <= position[0] ? {write_data, partial_word} : {32'd0, write_data};
      staging_block[staging_tail] <= entry_block;
      staging_row[staging_tail] <= position[3:1];
      staging_two[staging_tail] <= position[0];
      staging_last[staging_tail] <= write_last;
    end
  end

  // entry encode
  logic [69:0] entry;
  logic [77:0] encoded;

  assign entry = {3'b000, staging_two[staging_head], !staging_two[staging_head], staging_last[staging_head], staging_data[staging_head]};

  secded_encoder u_encoder (
    .data     (entry),
    .codeword (encoded)
  );

  // descriptor write request
  // the slot is written a cycle after the last word so that the gate enables do not wait for the write port
  logic                  store_valid;
  slot_t                 store_slot;
  block_t                store_start;
  logic [9:0]            store_length;
  logic [INFO_WIDTH-1:0] store_info;
  slot_t                 tail_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      store_valid <= 1'b0;
      tail_slot <= '0;
    end else begin
      store_valid <= store;
      if (store) begin
        tail_slot <= next_slot(tail_slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      store_slot <= tail_slot;
      store_start <= frame_begin ? base_block : frame_start;
      store_length <= position + 1'b1;
      store_info <= write_info;
    end
  end

  // descriptor storage
  block_t                stored_start [DESCRIPTORS];
  logic [9:0]            stored_length [DESCRIPTORS];
  logic [INFO_WIDTH-1:0] stored_info [DESCRIPTORS];

  for (genvar slot = 0; slot < DESCRIPTORS; slot++) begin : descriptor
    logic                  gated_clk;
    block_t                start;
    logic [9:0]            length;
    logic [INFO_WIDTH-1:0] info;

    // open while reset is asserted so that the reset reaches the slot
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((store_valid && store_slot == slot_t'(slot)) || reset),
      .test_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        start <= '0;
        length <= '0;
        info <= '0;
      end else begin
        start <= store_start;
        length <= store_length;
        info <= store_info;
      end
    end

    assign stored_start[slot] = start;
    assign stored_length[slot] = length;
    assign stored_info[slot] = info;
  end

  // read side state
  logic       head_full;
  logic       head_started;
  block_t     head_start;
  slot_t      head_slot;
  slot_t      release_slot;
  logic [5:0] pending;
  logic       engine_active;
  block_t     engine_block;
  logic [2:0] engine_row;
  logic [9:0] engine_words;
  logic [2:0] outstanding;
  logic [3:0] frames_open;
  logic [3:0] frames_open_next;

  logic       commit;
  logic       reload;
  logic       start_accepted;
  logic       read_room;
  logic       take;
  logic       step;
  logic       issue;
  block_t     issue_block;
  logic [2:0] issue_row;
  logic [9:0] issue_words;
  logic       issue_last;
  logic       issue_two;
  logic       release_inner;
  logic       word_taken;
  logic       entry_done;
  logic       delivered_last;

  // a frame is posted when its last entry enters the request register, so any read of it reaches the macro later
  assign commit = staging_pop && staging_last[staging_head];
  assign reload = !head_full && pending != 6'd0;
  assign start_accepted = read_start && head_valid;
  assign read_room = outstanding < 3'(PREFETCH);
  assign take = !write_slot && read_room && !engine_active && (head_started || start_accepted);
  assign step = !write_slot && read_room && engine_active;
  assign issue = take || step;
  assign issue_block = engine_active ? engine_block : head_start;
  assign issue_row = engine_active ? engine_row : 3'd0;
  assign issue_words = engine_active ? engine_words : head_length;
  assign issue_last = issue_words[9:2] == 8'd0 && issue_words[1:0] != 2'd3;
  assign issue_two = issue_words != 10'd1;

  // a block is free once its last entry is read, but the final block of a frame waits for the last word
  assign release_inner = step && engine_row == 3'd7 && !issue_last;

  assign frames_open_next = frames_open + 4'(start_accepted) - 4'(delivered_last);

  // head descriptor
  always_ff @(posedge clk) begin
    if (reset) begin
      head_full <= 1'b0;
      head_valid <= 1'b0;
      head_started <= 1'b0;
      head_slot <= '0;
      pending <= '0;
      head_start <= '0;
      head_length <= '0;
      head_info <= '0;
    end else begin
      pending <= pending + 6'(commit) - 6'(reload);

      if (take) begin
        head_full <= 1'b0;
        head_valid <= 1'b0;
        head_started <= 1'b0;
      end else if (start_accepted) begin
        head_valid <= 1'b0;
        head_started <= 1'b1;
      end else if (reload) begin
        head_full <= 1'b1;
        head_valid <= 1'b1;
        head_slot <= next_slot(head_slot);
        head_start <= stored_start[head_slot];
        head_length <= stored_length[head_slot];
        head_info <= stored_info[head_slot];
      end
    end
  end

  // read engine
  always_ff @(posedge clk) begin
    if (reset) begin
      engine_active <= 1'b0;
      engine_block <= '0;
      engine_row <= '0;
      engine_words <= '0;
    end else begin
      if (issue) begin
        engine_active <= !issue_last;
        engine_words <= issue_words - 10'd2;
        engine_row <= issue_row + 1'b1;
      end

      if (take) begin
        engine_block <= head_start;
      end else if (step && engine_row == 3'd7) begin
        engine_block <= next_block(engine_block);
      end
    end
  end

  // frames in flight and freed blocks
  always_ff @(posedge clk) begin
    if (reset) begin
      frames_open <= '0;
      read_busy <= 1'b0;
      returned_blocks <= '0;
    end else begin
      frames_open <= frames_open_next;
      read_busy <= frames_open_next != 4'd0;
      returned_blocks <= 2'(release_inner) + 2'(delivered_last);
    end
  end

  // middle request register
  logic [BANKS-1:0] request_enable;
  logic             request_write;
  logic [10:0]      request_address;
  logic [77:0]      request_codeword;
  logic             request_read;
  logic             request_last;
  logic             request_two;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_enable <= '0;
      request_write <= 1'b0;
      request_read <= 1'b0;
    end else if (write_slot) begin
      request_enable <= staging_pop ? bank_enable(staging_head_block) : '0;
      request_write <= staging_pop;
      request_read <= 1'b0;
    end else begin
      request_enable <= issue ? bank_enable(issue_block) : '0;
      request_write <= 1'b0;
      request_read <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (staging_pop) begin
      request_address <= {staging_head_block[7:0], staging_row[staging_head]};
      request_codeword <= encoded;
    end else if (issue) begin
      request_address <= {issue_block[7:0], issue_row};
      request_last <= issue_last;
      request_two <= issue_two;
    end
  end

  // slice channels
  logic [38:0] low_data;
  logic [38:0] high_data;

  buffer_channel #(
    .BANKS (BANKS)
  ) u_channel_low (
    .clk             (clk),
    .reset           (reset),
    .request_enable  (request_enable),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_codeword[38:0]),
    .read_data       (low_data)
  );

  buffer_channel #(
    .BANKS (BANKS)
  ) u_channel_high (
    .clk             (clk),
    .reset           (reset),
    .request_enable  (request_enable),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_codeword[77:39]),
    .read_data       (high_data)
  );

  // read tag alongside the channel stages
  logic [2:0] tag_valid;
  logic [2:0] tag_last;
  logic [2:0] tag_two;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], request_read};
    end
  end

  always_ff @(posedge clk) begin
    tag_last <= {tag_last[1:0], request_last};
    tag_two <= {tag_two[1:0], request_two};
  end

  // transport register
  logic        transport_valid;
  logic        transport_last;
  logic        transport_two;
  logic [77:0] transport_codeword;

  always_ff @(posedge clk) begin
    if (reset) begin
      transport_valid <= 1'b0;
    end else begin
      transport_valid <= tag_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[2]) begin
      transport_codeword <= {high_data, low_data};
      transport_last <= tag_last[2];
      transport_two <= tag_two[2];
    end
  end

  // decode
  logic [69:0] decoded;
  logic        decode_corrected;
  logic        decode_uncorrectable;

  secded_decoder u_decoder (
    .codeword      (transport_codeword),
    .data          (decoded),
    .corrected     (decode_corrected),
    .uncorrectable (decode_uncorrectable)
  );

  // a stored tag that disagrees with the read is an addressing fault and is reported like a double-bit error
  logic        tag_mismatch;

  assign tag_mismatch = !decode_uncorrectable && decoded[69:64] != {3'b000, transport_two, !transport_two, transport_last};

  logic        word_valid;
  logic [63:0] word_data;
  logic        word_bad;
  logic        word_last;
  logic        word_two;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      corrected_event <= 1'b0;
      uncorrectable_event <= 1'b0;
    end else begin
      word_valid <= transport_valid;
      corrected_event <= transport_valid && decode_corrected;
      uncorrectable_event <= transport_valid && (decode_uncorrectable || tag_mismatch);
    end
  end

  always_ff @(posedge clk) begin
    if (transport_valid) begin
      word_data <= decoded[63:0];
      word_bad <= decode_uncorrectable || tag_mismatch;
      word_last <= transport_last;
      word_two <= transport_two;
    end
  end

  // prefetch buffer
  logic [PREFETCH-1:0][63:0] prefetch_data;
  logic [PREFETCH-1:0]       prefetch_bad;
  logic [PREFETCH-1:0]       prefetch_last;
  logic [PREFETCH-1:0]       prefetch_two;
  logic [2:0]                prefetch_head;
  logic [2:0]                prefetch_tail;
  logic [2:0]                prefetch_count;
  logic [2:0]                prefetch_count_next;
  logic [63:0]               prefetch_word;
  logic                      word_select;

  assign word_taken = read_valid && read_ready;
  assign entry_done = word_taken && (word_select || !prefetch_two[prefetch_head]);
  assign delivered_last = word_taken && read_last;
  assign prefetch_count_next = prefetch_count + 3'(word_valid) - 3'(entry_done);

  assign prefetch_word = prefetch_data[prefetch_head];
  assign read_data = word_select ? prefetch_word[63:32] : prefetch_word[31:0];
  assign read_last = prefetch_last[prefetch_head] && (word_select || !prefetch_two[prefetch_head]);
  assign read_uncorrectable = prefetch_bad[prefetch_head];

  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch_head <= '0;
      prefetch_tail <= '0;
      prefetch_count <= '0;
      read_valid <= 1'b0;
      word_select <= 1'b0;
      outstanding <= '0;
    end else begin
      prefetch_count <= prefetch_count_next;
      read_valid <= prefetch_count_next != 3'd0;
      outstanding <= outstanding + 3'(issue) - 3'(entry_done);
      if (word_valid) begin
        prefetch_tail <= next_prefetch(prefetch_tail);
      end
      if (entry_done) begin
        prefetch_head <= next_prefetch(prefetch_head);
        word_select <= 1'b0;
      end else if (word_taken) begin
        word_select <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      prefetch_data[prefetch_tail] <= word_data;
      prefetch_bad[prefetch_tail] <= word_bad;
      prefetch_last[prefetch_tail] <= word_last;
      prefetch_two[prefetch_tail] <= word_two;
    end
  end

  // release and descriptor count
  always_ff @(posedge clk) begin
    if (reset) begin
      release_slot <= '0;
      frame_released <= 1'b0;
      released_info <= '0;
      free_descriptors <= 6'(DESCRIPTORS);
    end else begin
      frame_released <= delivered_last;
      free_descriptors <= free_descriptors - 6'(store) + 6'(delivered_last);
      if (delivered_last) begin
        released_info <= stored_info[release_slot];
        release_slot <= next_slot(release_slot);
      end
    end
  end

endmodule
