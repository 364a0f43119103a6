// Direct-mapped flow table indexed by a hash of D_ID and S_ID.
module fcm_flow_table
  import fcm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   monitor_reset,
  input  logic                   clear_active,
  input  logic [8:0]             clear_index,

  input  logic                   request_valid,
  input  logic [1:0]             request_class,
  input  logic                   request_errored,
  input  logic [23:0]            request_destination,
  input  logic [23:0]            request_source,
  input  logic [LENGTH_BITS-1:0] request_length,
  input  logic [7:0]             request_stamp,
  output logic                   retire,
  output logic [7:0]             retire_stamp,

  input  logic                   read_start,
  input  logic [8:0]             read_entry,
  input  logic [1:0]             read_word,      // 0 tag, 1 source, 2 frames, 3 words
  output logic                   read_done,
  output logic [31:0]            read_data
);

  // Tag word layout in the macro
  localparam int TAG_VALID = 50;

  // HASH
  logic [47:0] flow_key;
  logic [8:0]  flow_hash;

  assign flow_key = {request_destination, request_source};
  assign flow_hash = flow_key[8:0] ^ flow_key[17:9] ^ flow_key[26:18]
                   ^ flow_key[35:27] ^ flow_key[44:36] ^ {6'd0, flow_key[47:45]};

  // UPDATE REQUEST
  // A non-runt frame takes at least nine FIFO reads, so a new request never
  // arrives while the previous update is still in its four stages. The
  // request fields are therefore used in every stage without copies.
  logic                   issue_q;
  logic                   fetch_q;
  logic                   merge_q;
  logic                   write_q;
  logic [8:0]             index_q;
  logic [1:0]             class_q;
  logic                   errored_q;
  logic [23:0]            destination_q;
  logic [23:0]            source_q;
  logic [LENGTH_BITS-1:0] length_q;
  logic [7:0]             stamp_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_q <= 1'b0;
      fetch_q <= 1'b0;
      merge_q <= 1'b0;
      write_q <= 1'b0;
    end else if (monitor_reset) begin
      issue_q <= 1'b0;
      fetch_q <= 1'b0;
      merge_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      issue_q <= request_valid && !clear_active;
      fetch_q <= issue_q;
      merge_q <= fetch_q;
      write_q <= merge_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_q <= '0;
      class_q <= '0;
      errored_q <= 1'b0;
      destination_q <= '0;
      source_q <= '0;
      length_q <= '0;
      stamp_q <= '0;
    end else if (request_valid) begin
      index_q <= flow_hash;
      class_q <= request_class;
      errored_q <= request_errored;
      destination_q <= request_destination;
      source_q <= request_source;
      length_q <= request_length;
      stamp_q <= request_stamp;
    end
  end

  // SNAPSHOT CONTROL
  logic read_pending_q;
  logic snapshot_fetch_q;
  logic snapshot_load_q;
  logic update_idle;
  logic hold_hit;
  logic snapshot_issue;
  logic holding_valid_q;
  logic [8:0] holding_entry_q;

  assign update_idle = !issue_q && !fetch_q && !merge_q && !write_q;
  assign hold_hit = holding_valid_q && (holding_entry_q == read_entry) && (read_word != 2'd0);
  assign snapshot_issue = read_pending_q && !hold_hit && !snapshot_fetch_q && !snapshot_load_q
                       && update_idle && !clear_active && !monitor_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
      read_done <= 1'b0;
      snapshot_fetch_q <= 1'b0;
      snapshot_load_q <= 1'b0;
    end else begin
      read_done <= 1'b0;
      if (read_start) begin
        read_pending_q <= 1'b1;
      end else if (read_pending_q && (snapshot_load_q || (hold_hit && !snapshot_fetch_q))) begin
        read_pending_q <= 1'b0;
        read_done <= 1'b1;
      end
      snapshot_fetch_q <= snapshot_issue;
      snapshot_load_q <= snapshot_fetch_q && !monitor_reset;
    end
  end

  // MACRO PORTS
  logic        tag_enable;
  logic        tag_write;
  logic [8:0]  tag_address;
  logic [63:0] tag_write_data;
  logic [63:0] tag_dout;
  logic        count_read;
  logic [8:0]  count_read_address;
  logic        count_write;
  logic [8:0]  count_write_address;
  logic [31:0] frames_dout;
  logic [31:0] words_dout;
  logic [15:0] frames_low_q;
  logic [15:0] frames_high_q;
  logic        frames_carry_q;
  logic [31:0] frames_new;
  logic [31:0] words_new_q;
  logic [31:0] frames_write_data;
  logic [31:0] words_write_data;

  // An errored frame that misses its entry leaves it as it was.
  // The write stage keeps the update unless the frame is errored and missed
  // the tag; the address, the data and the retire still follow write_q.
  logic write_kept;
  logic tag_miss_q;

  assign write_kept = write_q && !(errored_q && tag_miss_q);
  assign tag_write = clear_active || write_kept;
  assign tag_enable = tag_write || issue_q || snapshot_issue;
  assign tag_address = clear_active ? clear_index : ((issue_q || write_q) ? index_q : read_entry);
  assign tag_write_data = clear_active ? 64'd0 : {13'd0, 1'b1, class_q, destination_q, source_q};

  assign count_read = issue_q || snapshot_issue;
  assign count_read_address = issue_q ? index_q : read_entry;
  assign count_write = clear_active || write_kept;
  assign count_write_address = clear_active ? clear_index : index_q;
  assign frames_write_data = clear_active ? 32'd0 : frames_new;
  assign words_write_data = clear_active ? 32'd0 : words_new_q;

  fcm_sram_1p_512x64 u_flow_tags (
    .clk          (clk),
    .enable       (tag_enable),
    .write_enable (tag_write),
    .address      (tag_address),
    .write_data   (tag_write_data),
    .read_data    (tag_dout)
  );

  fcm_sram_2p_512x32 u_flow_frames (
    .clk           (clk),
    .read_enable   (count_read),
    .read_address  (count_read_address),
    .read_data     (frames_dout),
    .write_enable  (count_write),
    .write_address (count_write_address),
    .write_data    (frames_write_data)
  );

  fcm_sram_2p_512x32 u_flow_words (
    .clk           (clk),
    .read_enable   (count_read),
    .read_address  (count_read_address),
    .read_data     (words_dout),
    .write_enable  (count_write),
    .write_address (count_write_address),
    .write_data    (words_write_data)
  );

  // Read data is registered at the macro pins before any logic.
  logic [50:0] tag_read_q;
  logic [31:0] frames_read_q;
  logic [31:0] words_read_q;

  always_ff @(posedge clk) begin
    tag_read_q <= tag_dout[50:0];
    frames_read_q <= frames_dout;
    words_read_q <= words_dout;
  end

  // MERGE
  // The tag compare only selects between finished sums, so it runs beside the
  // adders. The frame count is incremented in two halves: the low half and its
  // carry are registered here, and the high half takes the carry on the way to
  // the write port, whose setup leaves most of a cycle.
  logic        flow_hit;
  logic [15:0] frames_low_sum;
  logic [31:0] words_sum;

  assign flow_hit = tag_read_q[TAG_VALID] && (tag_read_q[47:0] == {destination_q, source_q});
  assign frames_low_sum = frames_read_q[15:0] + 1'b1;
  assign words_sum = words_read_q + 32'(length_q);

  always_ff @(posedge clk) begin
    if (merge_q) begin
      frames_low_q <= flow_hit ? frames_low_sum : 16'd1;
      frames_high_q <= flow_hit ? frames_read_q[31:16] : 16'd0;
      frames_carry_q <= flow_hit && (frames_read_q[15:0] == 16'hFFFF);
      words_new_q <= flow_hit ? words_sum : 32'(length_q);
    end
  end

  // The tag compare of the merge stage is held into the write stage.
  always_ff @(posedge clk) begin
    tag_miss_q <= !flow_hit;
  end

  assign frames_new = {frames_high_q + 16'(frames_carry_q), frames_low_q};

  assign retire = write_q;
  assign retire_stamp = stamp_q;

  // HOLDING REGISTER
  logic [50:0] holding_tag_q;
  logic [31:0] holding_frames_q;
  logic [31:0] holding_words_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding_valid_q <= 1'b0;
      holding_entry_q <= '0;
    end else if (monitor_reset) begin
      holding_valid_q <= 1'b0;
    end else if (snapshot_load_q) begin
      holding_valid_q <= 1'b1;
      holding_entry_q <= read_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_load_q) begin
      holding_tag_q <= tag_read_q;
      holding_frames_q <= frames_read_q;
      holding_words_q <= words_read_q;
    end
  end

  always_comb begin
    case (read_word)
      2'd0: read_data = {holding_tag_q[TAG_VALID], 5'd0, holding_tag_q[49:48], holding_tag_q[47:24]};
      2'd1: read_data = {8'd0, holding_tag_q[23:0]};
      2'd2: read_data = holding_frames_q;
      default: read_data = holding_words_q;
    endcase
  end

endmodule
