`timescale 1ns / 1ps

package line_message_pkg;

  import fc_words_pkg::*;

  localparam int KIND_FRAME = 1;
  localparam int KIND_CREDIT = 2;
  localparam int KIND_RESTART = 3;
  localparam int KIND_ACKNOWLEDGE = 4;

  // the block's default, which both ends of a wavelength must share
  localparam int DESCRIPTORS = 40;

  localparam int BUFFER_BLOCKS = 768;
  localparam int KEEP_ALIVE_RESET = 8192;
  localparam int COUNT_MODULUS = 4096;
  localparam int SEQUENCE_MODULUS = 256;

  // faults the far end can put on the line
  typedef enum {NO_FAULT, DROP, CORRUPT, CUT_HEADER, CUT, START_INSIDE, LONG, BAD_TRAILER, BAD_DATA_ENABLE, BAD_CHARGE,
                IGNORE_CREDIT, START_IN_HEADER, START_AT_TRAILER} frame_fault_t;
  typedef enum {STRAY_WORDS, HEADER_ENABLE, SHORT_HEADER, UNKNOWN_KIND, LONG_CREDIT, EXCESS_RETURN, SEQUENCE_JUMP,
                DUPLICATE_ACKNOWLEDGE, DUPLICATE_RESTART, FALSE_UNSYNCHRONISED, CORRUPT_CREDIT,
                DROP_CREDIT, MALFORMED_BURST, MALFORMED_CLUSTER, MUTED_FRAME, STRAY_ENDS,
                INACTIVE_FRAME} extra_message_t;
  typedef struct {
    int kind;
    bit active;
    bit synchronised;
    int sof_code;
    int charge;
    int size;
    int sequence_number;
    int sent;
    int freed;
  } line_header_t;

  // a word on the framer port with its byte enables, start and end
  typedef struct {
    logic [31:0] data;
    logic [3:0] byte_enable;
    bit start;
    bit last;
  } line_word_t;

  function automatic int minimum_charge(int descriptors);
    return (BUFFER_BLOCKS + descriptors - 1) / descriptors;
  endfunction

  function automatic int frame_charge(int length, int descriptors = DESCRIPTORS);
    int blocks = (length + 15) / 16;
    return blocks > minimum_charge(descriptors) ? blocks : minimum_charge(descriptors);
  endfunction

  // minimum-size frames that fill the far-end credit
  function automatic int frames_within_credit();
    int frames = BUFFER_BLOCKS / minimum_charge(DESCRIPTORS);
    return frames < DESCRIPTORS ? frames : DESCRIPTORS;
  endfunction

  function automatic logic [31:0] header_word0(line_header_t header);
    return {4'(header.kind), header.active, header.synchronised, 3'(header.sof_code), 6'(header.charge),
            10'(header.size), 7'b0};
  endfunction

  function automatic logic [31:0] header_word1(line_header_t header);
    return {8'(header.sequence_number), 12'(header.sent), 12'(header.freed)};
  endfunction

  function automatic logic [31:0] header_check(logic [31:0] word0, logic [31:0] word1);
    return crc_word(crc_update(crc_update(32'hFFFFFFFF, word0), word1));
  endfunction

  function automatic bit header_good(logic [31:0] word0, logic [31:0] word1, logic [31:0] word2);
    return crc_update(crc_update(crc_update(32'hFFFFFFFF, word0), word1), word2) == CRC_RESIDUE;
  endfunction

  function automatic line_header_t parse_header(logic [31:0] word0, logic [31:0] word1);
    line_header_t header;
    header.kind = int'(word0[31:28]);
    header.active = word0[27];
    header.synchronised = word0[26];
    header.sof_code = int'(word0[25:23]);
    header.charge = int'(word0[22:17]);
    header.size = int'(word0[16:7]);
    header.sequence_number = int'(word1[31:24]);
    header.sent = int'(word1[23:12]);
    header.freed = int'(word1[11:0]);
    return header;
  endfunction

  function automatic line_word_t line_word(logic [31:0] data);
    line_word_t word;
    word.data = data;
    word.byte_enable = 4'b1111;
    word.start = 0;
    word.last = 0;
    return word;
  endfunction

  // the three header words, start flag on the first
  function automatic void push_header(ref line_word_t words[$], input line_header_t header);
    logic [31:0] word0 = header_word0(header);
    logic [31:0] word1 = header_word1(header);
    words.push_back(line_word(word0));
    words.push_back(line_word(word1));
    words.push_back(line_word(header_check(word0, word1)));
    words[words.size() - 3].start = 1;
  endfunction

  function automatic int count_difference(int later, int earlier);
    return (later - earlier + COUNT_MODULUS) % COUNT_MODULUS;
  endfunction

  function automatic int sequence_difference(int later, int earlier);
    return (later - earlier + SEQUENCE_MODULUS) % SEQUENCE_MODULUS;
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_FRAME: return "frame";
      KIND_CREDIT: return "credit";
      KIND_RESTART: return "restart";
      KIND_ACKNOWLEDGE: return "acknowledge";
      default: return $sformatf("type %0d", kind);
    endcase
  endfunction

endpackage
