// Frame parser for the transmission words read from the receive FIFO.
module fcm_parser
  import fcm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   monitor_reset,
  input  logic                   core_ready,

  input  logic                   rd_valid,
  input  logic [36:0]            rd_data,        // {realign, k[3:0], word}

  output logic                   frame_start,
  output logic                   content_valid,
  output logic [31:0]            content_word,
  output logic [5:0]             content_index,

  output logic                   result_valid,
  output logic [2:0]             result_set,     // {class, errored}
  output logic [1:0]             result_class,
  output logic [LENGTH_BITS-1:0] result_length,
  output logic [23:0]            result_destination,
  output logic [23:0]            result_source,

  output logic                   runt_valid,
  output logic [1:0]             runt_class,

  output logic                   in_frame
);

  localparam logic [LENGTH_BITS-1:0] LENGTH_MAX = '1;

  // INPUT REGISTER
  // Words are dropped here while the monitor is in reset or clearing.
  logic        word_valid_q;
  logic        word_realign_q;
  logic [3:0]  word_k_q;
  logic [31:0] word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      word_realign_q <= 1'b0;
      word_k_q <= '0;
      word_q <= '0;
    end else begin
      word_valid_q <= rd_valid && core_ready;
      word_realign_q <= rd_data[36];
      word_k_q <= rd_data[35:32];
      word_q <= rd_data[31:0];
    end
  end

  // ORDERED SET DECODE
  logic [7:0] byte2;
  logic [7:0] byte1;
  logic [7:0] byte0;
  logic       ordered_set;
  logic       repeated;
  logic       sof_code;
  logic [1:0] sof_class;
  logic       eof_normal;
  logic       eof_abort;
  logic       eof_invalid;

  assign byte2 = word_q[23:16];
  assign byte1 = word_q[15:8];
  assign byte0 = word_q[7:0];
  assign ordered_set = (word_k_q == 4'b1000) && (word_q[31:24] == K28_5);
  assign repeated = byte1 == byte0;

  always_comb begin
    sof_code = 1'b0;
    sof_class = 2'd0;
    if (byte2 == 8'hB5) begin
      case (byte1)
        8'h17, 8'h57, 8'h37: begin
          sof_code = 1'b1;
          sof_class = 2'd0;
        end
        8'h55, 8'h35: begin
          sof_code = 1'b1;
          sof_class = 2'd1;
        end
        8'h56, 8'h36: begin
          sof_code = 1'b1;
          sof_class = 2'd2;
        end
        8'h58, 8'h19, 8'h59, 8'h39: begin
          sof_code = 1'b1;
          sof_class = 2'd3;
        end
        default: begin
          sof_code = 1'b0;
        end
      endcase
    end
  end

  assign eof_normal = ((byte2 == 8'h95) || (byte2 == 8'hB5))
                   && ((byte1 == 8'h75) || (byte1 == 8'h95) || (byte1 == 8'hD5));
  assign eof_abort = ((byte2 == 8'h95) || (byte2 == 8'hB5)) && (byte1 == 8'hF5);
  assign eof_invalid = ((byte2 == 8'h8A) || (byte2 == 8'hAA))
                    && ((byte1 == 8'hD5) || (byte1 == 8'h95));

  // FRAME STATE
  logic                   in_frame_q;
  logic [1:0]             class_q;
  logic [LENGTH_BITS-1:0] length_q;
  logic [6:0]             index_q;        // saturates at INDEX_LIMIT
  logic [31:0]            crc_q;
  logic [23:0]            destination_q;
  logic [23:0]            source_q;
  logic                   content;
  logic [LENGTH_BITS-1:0] length_next;

  // WORD CLASSES
  logic word_sof;
  logic word_eof;
  logic word_other_set;
  logic truncate;
  logic open_frame;

  assign word_sof = word_valid_q && ordered_set && repeated && sof_code;
  assign word_eof = word_valid_q && ordered_set && repeated && (eof_normal || eof_abort || eof_invalid);
  assign word_other_set = ordered_set && !(repeated && (sof_code || eof_normal || eof_abort || eof_invalid));

  // A realign flag or a SOF ends the open frame as truncated. The flagged
  // word itself is then taken as a word outside any frame.
  assign truncate = in_frame_q && word_valid_q && (word_realign_q || word_sof);
  assign open_frame = in_frame_q && word_valid_q && !word_realign_q && !word_sof;

  assign content = open_frame && !word_eof && !word_other_set;
  assign length_next = (length_q == LENGTH_MAX) ? length_q : length_q + 1'b1;

  // Bits enter in link order, as FC-FS sends them: bits 31:24 first, and each
  // byte from its bit 0.
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] next;
    next = crc;
    for (int byte_index = 3; byte_index >= 0; byte_index--) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        next = {next[30:0], 1'b0}
             ^ ((next[31] ^ data[8 * byte_index + bit_index]) ? CRC_POLY : 32'd0);
      end
    end
    return next;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame_q <= 1'b0;
      class_q <= '0;
      length_q <= '0;
      index_q <= '0;
      crc_q <= '1;
      destination_q <= '0;
      source_q <= '0;
    end else if (monitor_reset) begin
      in_frame_q <= 1'b0;
    end else if (word_sof) begin
      in_frame_q <= 1'b1;
      class_q <= sof_class;
      length_q <= LENGTH_BITS'(1);
      index_q <= '0;
      crc_q <= '1;
    end else if (truncate || (open_frame && word_eof)) begin
      in_frame_q <= 1'b0;
    end else if (content) begin
      length_q <= length_next;
      if (index_q != 7'(INDEX_LIMIT)) begin
        index_q <= index_q + 1'b1;
      end
      crc_q <= crc_step(crc_q, word_q);
      if (index_q == 7'd0) begin
        destination_q <= word_q[23:0];
      end
      if (index_q == 7'd1) begin
        source_q <= word_q[23:0];
      end
    end
  end

  assign in_frame = in_frame_q;

  // MATCHER FEED
  assign frame_start = word_sof;
  assign content_valid = content && (index_q != 7'(INDEX_LIMIT));
  assign content_word = word_q;
  assign content_index = index_q[5:0];

  // FRAME END
  logic complete;
  logic long_enough;

  assign complete = open_frame && word_eof;
  assign long_enough = length_next >= LENGTH_BITS'(MIN_FRAME_WORDS);

  assign result_valid = complete && long_enough;
  assign result_set = {class_q, eof_abort || eof_invalid || (crc_q != CRC_RESIDUE)};
  assign result_class = class_q;
  assign result_length = length_next;
  assign result_destination = destination_q;
  assign result_source = source_q;

  assign runt_valid = truncate || (complete && !long_enough);
  assign runt_class = class_q;

endmodule
