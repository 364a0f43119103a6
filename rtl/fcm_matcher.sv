// Offset-mask-value terms compared against every content word of a frame.
module fcm_matcher
  import fcm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             monitor_reset,
  input  logic             scan_en,

  input  logic             frame_start,
  input  logic             content_valid,
  input  logic [31:0]      content_word,
  input  logic [5:0]       content_index,

  input  logic             term_write,
  input  logic [5:0]       term_index,
  input  logic [1:0]       term_word,      // 0 control, 1 mask, 2 value
  input  logic [31:0]      term_data,

  input  logic [5:0]       read_index,
  input  logic [1:0]       read_word,
  output logic [31:0]      read_data,

  output logic [TERMS-1:0] rules
);

  // TERM REGISTERS
  logic [TERMS-1:0][5:0]  offset;
  logic [TERMS-1:0]       enable;
  logic [TERMS-1:0]       and_next;
  logic [TERMS-1:0][31:0] mask;
  logic [TERMS-1:0][31:0] value;
  logic [TERMS-1:0][5:0]  frame_offset;
  logic [TERMS-1:0]       frame_enable;
  logic [TERMS-1:0]       frame_and_next;

  for (genvar t = 0; t < TERMS; t++) begin : g_term
    logic        term_clock;
    logic [5:0]  offset_q;
    logic        enable_q;
    logic        and_next_q;
    logic [31:0] mask_q;
    logic [31:0] value_q;

    fcm_clock_gate u_term_gate (
      .clk         (clk),
      .enable      (term_write && (term_index == 6'(t))),
      .test_enable (scan_en),
      .gated_clk   (term_clock)
    );

    always_ff @(posedge term_clock or negedge rst_n) begin
      if (!rst_n) begin
        offset_q <= '0;
        enable_q <= 1'b0;
        and_next_q <= 1'b0;
        mask_q <= '0;
        value_q <= '0;
      end else begin
        case (term_word)
          2'd0: begin
            offset_q <= term_data[5:0];
            enable_q <= term_data[8];
            and_next_q <= term_data[9];
          end
          2'd1: begin
            mask_q <= term_data;
          end
          default: begin
            value_q <= term_data;
          end
        endcase
      end
    end

    // FRAME COPY
    // Each frame is matched with the control fields in force at its SOF, so
    // that a TERM_CONTROL write during the frame applies from the next one.
    // The copy sits on the ungated clock. Behind a clock gate of its own it
    // arrived later than every other core register and took the core skew
    // over its limit (run l32).
    logic [5:0] frame_offset_q;
    logic       frame_enable_q;
    logic       frame_and_next_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        frame_offset_q <= '0;
        frame_enable_q <= 1'b0;
        frame_and_next_q <= 1'b0;
      end else if (frame_start) begin
        frame_offset_q <= offset_q;
        frame_enable_q <= enable_q;
        frame_and_next_q <= and_next_q;
      end
    end

    assign offset[t] = offset_q;
    assign enable[t] = enable_q;
    assign and_next[t] = and_next_q;
    assign frame_offset[t] = frame_offset_q;
    assign frame_enable[t] = frame_enable_q;
    assign frame_and_next[t] = frame_and_next_q;
    assign mask[t] = mask_q;
    assign value[t] = value_q;
  end

  // WORD BROADCAST
  logic        broadcast_valid_q;
  logic [31:0] broadcast_word_q;
  logic [5:0]  broadcast_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_valid_q <= 1'b0;
      broadcast_word_q <= '0;
      broadcast_index_q <= '0;
    end else begin
      broadcast_valid_q <= content_valid && !monitor_reset;
      broadcast_word_q <= content_word;
      broadcast_index_q <= content_index;
    end
  end

  // COMPARE
  logic [TERMS-1:0] compare;
  logic [TERMS-1:0] compare_q;
  logic [TERMS-1:0] hits_q;

  always_comb begin
    for (int t = 0; t < TERMS; t++) begin
      compare[t] = broadcast_valid_q
                && (broadcast_index_q == frame_offset[t])
                && (((broadcast_word_q ^ value[t]) & mask[t]) == 32'd0);
    end
  end

  // HIT HOLD
  // A compare result joins the hits one cycle after the compare. Content words
  // reach the core at least three cycles apart, so the last word of a frame is
  // held in hits_q by the cycle in which its EOF is decoded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_q <= '0;
      hits_q <= '0;
    end else if (monitor_reset || frame_start) begin
      compare_q <= '0;
      hits_q <= '0;
    end else begin
      compare_q <= compare;
      hits_q <= hits_q | compare_q;
    end
  end

  // RULE VECTOR
  always_comb begin
    for (int t = 0; t < TERMS - 1; t++) begin
      rules[t] = frame_enable[t] && hits_q[t] && (!frame_and_next[t] || hits_q[t+1]);
    end
    rules[TERMS-1] = frame_enable[TERMS-1] && hits_q[TERMS-1];
  end

  // READBACK
  // The term and word selects are decoded into registers, and the readback is
  // registered beside the terms. Read data follows a new index after two cycles.
  logic [TERMS-1:0] read_term_q;
  logic [2:0]       read_word_q;    // one-hot {value, mask, control}
  logic [31:0]      read_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_term_q <= '0;
      read_word_q <= '0;
    end else begin
      for (int t = 0; t < TERMS; t++) begin
        read_term_q[t] <= read_index == 6'(t);
      end
      read_word_q <= {read_word[1], read_word == 2'd1, read_word == 2'd0};
    end
  end

  always_comb begin
    read_select = 32'd0;
    for (int t = 0; t < TERMS; t++) begin
      if (read_term_q[t]) begin
        read_select = read_select
                    | ({32{read_word_q[0]}} & {22'd0, and_next[t], enable[t], 2'd0, offset[t]})
                    | ({32{read_word_q[1]}} & mask[t])
                    | ({32{read_word_q[2]}} & value[t]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= read_select;
    end
  end

endmodule
